# Sunchales-XIP

Sunchales-XIP is the execute-in-place controller of a display MCU. Three
AHB-Lite ports (CPU instruction, CPU data and a 64-bit system port) reach one
HyperRAM and one octal flash through per-port remappers, a shared 16 KB
4-way read cache and a 64-entry posted write buffer for the RAM. Two
sequencers drive 16-bit SDR PHY ports at 100 MHz, read data returns through
dual-clock capture FIFOs, and an APB register file sets the map and timing.
It is one flat block, `sunchales_xip`, in sky130hd with 12 SRAMs and a
regionally gated `clk_mem` trunk, with the modes `func` and `shift`.

![Routed layout](doc/layout.png)

The picture is the final layout of run S11 (`make final`, drawn by
`flow/gds.py`, met1 to met4): bank 0's four 512x32 SRAMs at the west edge,
the logic column with the AHB ports in the north and the sequencers in the
south, the column of tag (south) and write-buffer (north) SRAMs, the east
channel and bank 1 at the east edge.

## Status

**Signed off.** From a clean checkout of commit `3b891a9` with an empty
build folder, `make signoff SIGNOFF_FLAGS=--record` (run S11, 37.4 minutes)
ended with these lines:

    SIGNOFF PASS sunchales_xip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: every step passed

**Release 1.1 is commit `3b891a9`.** `signoff run
signoff/sunchales_xip.toml --release` on the build of run S11 (25.3 minutes)
ended `SIGNOFF PASS sunchales_xip: 30 passed; not applicable: frozen,
rebuilt, levels, faults`. Release 1.0 (commit `4a779bf`, run S7) was not
signed off. The commits after `3b891a9` change documents and run records
only.

Closed (run S11): every check of the sign-off command (lock, design, size,
structure, bench, coverage and mutants, gate-level simulation, equivalence
with the RTL, the RTL register check, crossings, placement, macros, grid,
routing, antennas, DRC, LVS, parasitics, corners, timing of both modes at
every corner, clocks, electrical, constraints, exceptions, SDC, power, IR
drop and the goals), and every project check: the scan shift of the routed
netlist (all 8 chains flush), the four-state reset check, the floorplan and
scan targets, and the clock report (`clk_mem` insertion and skew, rck skew,
the gated fraction, one gate at each tap and every gate enable at both
corners). CI (`.ci/run`) passed from a fresh clone of `3b891a9` with an
empty `HOME`. `signoff/pending` is empty.

Closed since run S10: the `clk_mem` insertion, 5.163 ns at ss in S10 and
3.692 ns now (3.876 ns with 5% of on-chip variation, which the clock report
now counts). The trunk became one head buffer per tap beside the root mux,
the trees below the gates are built by `flow/tree.py` three levels deep
where the tree builder had five, the trunk and gate outputs are spaced but
no longer widened, and the tree stage times the slow corner on wire
capacitances raised to what sign-off's slow extraction reads, so that its
prediction (3.546 ns) lies within 0.15 ns of the extracted layout in every
region. The first ECO round evens out early subtrees on the extracted wires.
The record is `runs/F23_scripted_trees.rst`, and the structure was reviewed
before its first flow run (`doc/design_review.rst`, section 3).

Open points that are not misses (specification, section 15):

- The skew limit is read as the spread of the late arrivals at one corner
  (0.494 ns at ss). Counted as latest late arrival plus 5% less earliest
  early arrival less 5%, as sign-off's `clock_skew` figure counts it, the
  skew is 1.025 ns (0.794 ns in S10); the review's finding K2 on this was
  not adopted, and the paths between regions carry that variation in
  sign-off's timing checks, which pass.
- Two mutants survive within sign-off's bars. The cache busy flag held set
  (mutant 21) changes no output, and the project's gate enable check, which
  catches it, reads inside the design. Sign-off's mutant run builds its
  benches on a flattened netlist, so with that check given as an extra
  bench its build stopped at the first name inside the design; the check
  runs in CI on its own instead. The
  data-port retry response (mutant 24): the equivalence checker gave no
  answer in 10 minutes (`make equiv-mutant24`), and a formal proof with the
  open tools on a reduced model (`make proof-mutant24`, run M2) shows that
  the outputs agree as long as the master holds the AHB rule on `HREADY`;
  without that rule the two designs part inside the port.

The table lists every target of the specification against its figure from
run S11 unless another run is named. Timing at ss and ff, power and the IR
drop rest on the SRAMs' typical-only Liberty with a 10% derate, so they are
estimates.

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Read hit latency | 5 cycles | 4 cycles | S11 `workload` | met |
| Posted write acceptance | 1 cycle | 1 cycle | S11 `workload` | met |
| Line fill stream | 8 cycles | 8 cycles | S11 `workload` | met |
| Read hits and writes per kilocycle | one of each per cycle | 750 and 1,000 at the workload's load | S11 `workload` | recorded |
| Die area (locked limit) | 4,400,000 um2 | 4,370,748 um2 (2416.38 x 1808.80 um) | S11 | met |
| Outline | under 7 mm2, about 1.4:1 | core 2391.54 x 1781.60 um, aspect 1.34 | S11 | met |
| Starting utilization | 55% | 56.3% (cells and taps over the rows); 58.1% final | S11 | met |
| Cells | 130,000 ceiling | 64,915 synthesized, 62,552 placed in the final layout | S11 | met |
| Setup, func, ss / tt / ff | 0 ns | +0.276 / +1.972 / +2.439 ns (estimate) | S11 | met |
| Hold, func, ss / tt / ff | 0 ns | +0.619 / +0.300 / +0.176 ns (estimate) | S11 | met |
| Setup and hold, shift | 0 ns | setup +0.812 ns (ss), hold +0.176 ns (ff) (estimate) | S11 | met |
| Clock-pin slew, typical | 150 ps | 139.8 ps | S11 | met |
| Clock-path slew, every clock-network pin | 1.0 ns (SDC) | 0.752 ns (ss), 0.327 ns (ff) | S11 clock report | met |
| clk_mem insertion, with 5% variation | 4.0 ns | 3.876 ns (ss; 3.692 ns without), 1.360 ns (ff) | S11 clock report | met |
| clk_mem skew across regions | 0.6 ns | 0.494 ns (ss), 0.175 ns (ff); 1.025 ns at ss counted with variation | S11 clock report | met |
| rck skew | 0.5 ns | 0.083 ns (ram), 0.066 ns (flash) | S11 clock report | met |
| Flops behind a regional gate | 90% | 97.4% | S11 clock report | met |
| One gate at each tap; gate enables at both corners | no exception | all met | S11 clock report | met |
| Routing on met1 to met5 | no overflow, no DRC | no global-route overflow, 0 router violations, 0 deck markers | S11 | met |
| Antenna | none | none | S11 | met |
| Static IR per rail | 2% | 0.18% (3.25 mV), estimate | S11 | met |
| Power at the workload | recorded | 194.6 mW (SRAMs 122.1 mW), estimate | S11 | recorded |
| Mutants caught | sign-off's bar | 93.3% (control 100%); 2 survive (cache busy flag, data-port retry response), see above | S11 | met |
| Coverage | sign-off's bar | 99.46% lines, 98.91% branches | S11 | met |
| Scan chains | 8, about equal | 8 chains of 1,211 or 1,212 flops, all flush | S11 scan shift | met |

The block's mean `clk_mem` arrival at the registers is 3.24 ns at ss and
1.16 ns at ff, 0.56 ns and 2.64 ns before the neighbor's clock at 3.8 ns
(`doc/clock_table.rst`, generated from run S11). The integration notes
are `doc/integration.rst`.

The level is flat, so the sign-off run's timing is the flat timing of the
block.

## Use

The sign-off command `signoff` is a required tool; only its `SIGNOFF PASS`
counts as signed off. The tools that synthesize, place and route, simulate
and check equivalence are named, with their versions and the step each
runs, in `tools/README.rst`. The kit (`PDK_ROOT`) and the flow's platform
files (`FLOW_HOME`) come from the environment.

    make ci          # the test command (.ci/run calls it): lock, design,
                     # bench, coverage and mutants; model tests; the flow at
                     # full size through routing, ECO and finishing, which
                     # stops on overflow, router DRC, unrouted nets,
                     # unconstrained endpoints, unmatched constraint names,
                     # illegal macros, unconnected supplies, antennas, metal
                     # holes it cannot close and
                     # negative slack that signoff/pending does not list;
                     # the gate enable check; the floorplan and scan target
                     # check; sign-off's early check on the placed DEF;
                     # equivalence of the routed netlist with the RTL
    make bench       # every testbench run in both simulators
    make final views # the layout to GDS and the hand-off views (LEF, Liberty
                     # at three corners, netlist, SPEF, SDC of both modes)
    make model       # the Murphi models (outside CI)
    make signoff     # the whole sign-off run, then the scan shift test of
                     # the routed netlist, the four-state reset check, the
                     # clock tree table and checks, and the floorplan check

`build/` is a link to a folder outside the checkout that the user makes
(`.ci/run` makes a new one for each run). From a fresh clone with an empty
`HOME` and only the system folders on the `PATH`, `.ci/run` passed in 21.4
minutes at commit `3b891a9`, beside a sign-off run (bench, coverage and
mutants 4.0 minutes, the gate enable check 2.7 minutes, the flow to the
final layout 12.1 minutes, early sign-off 2.1 minutes, routed equivalence
24 seconds). Where python3 lacks pytest or the klayout module, it installs
them into a virtual environment in the build folder. `make signoff
SIGNOFF_FLAGS=--record` also records the run's figures in
`runs/signoff.csv`. `make clock_path` lists the stages of the path to each
region's latest `clk_mem` sink, and `make equiv-mutant24` and `make
proof-mutant24` repeat the two runs on mutant 24 (the first ends without an
answer).

## Hand-off views

The views of the final layout are written to `build/views/` and are not
committed. Each SDC stands alone, with every port delay a plain number
against the clock at the block pin (specification, section 17).

| View | File | Target |
|---|---|---|
| Layout | `sunchales_xip.gds` | `make views` |
| Abstract with pins and obstructions as drawn | `sunchales_xip.lef` | `make views` |
| Netlist without tap, decap and fill cells | `sunchales_xip.v` | `make views` |
| Parasitics at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 | `sunchales_xip_CORNER.spef` | `make views` |
| Timing model of the `func` mode at each corner | `sunchales_xip_CORNER.lib` | `make views` |
| Constraints of `func` and `shift` at each corner | `sunchales_xip_MODE_CORNER.sdc` | `make views` |
| Clock insertion and skew by region (committed) | `doc/clock_table.rst` | `make clock_table` |

`make views-check` reads every view back in OpenSTA and compares it with
the block's own constraints and netlist.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and its runner |
| `model/` | Murphi models and the Python reference model |
| `tests/` | reference-model tests, scan shift and reset tests, test cases |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, placement, scan, clock tree, routing, ECO and report scripts |
| `tools/` | tool commands, synthesis script and tool notes |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification, review table, integration notes, generated clock table, layout picture |
| `runs/` | table of runs, the record of each run and `signoff.csv` |
