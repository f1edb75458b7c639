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

The picture is the final layout of run S10 (`make final`, drawn by
`flow/gds.py`, met1 to met4): bank 0's four 512x32 SRAMs at the west edge,
the logic column with the AHB ports in the north and the sequencers in the
south, the column of tag (south) and write-buffer (north) SRAMs, the east
channel and bank 1 at the east edge.

## Status

**The sign-off command passes; the project's clock report misses one
limit.** From a clean checkout of commit `fd4fb9c` with an empty build
folder, `make signoff SIGNOFF_FLAGS=--record` (run S10, 30.3 minutes) ended
with these lines:

    SIGNOFF PASS sunchales_xip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: failed: clock_report

The one miss is `MISS slow: clk_mem insertion 5.163 ns <= 4.0 ns`, which
stands in `signoff/pending` with its cause and the attempts made. Release
1.0 stays commit `4a779bf`, which was not signed off (run S7); `signoff run
--release` was not run, since an item is still open. The record of runs F19
to F22 and S8 to S10 is `runs/S8_holes_and_skew.rst`, and `runs/signoff.csv`
holds what S10 recorded. Run S9 (commit `a355e59`) had passed sign-off the
same way before the clock balance was held to strong cells.

Closed (run S10): every check of the sign-off command (lock, design, size,
structure, bench, coverage and mutants, gate-level simulation, equivalence
with the RTL, the RTL register check, crossings, placement, macros, grid,
routing, antennas, DRC, LVS, parasitics, corners, timing of both modes at
every corner, clocks, electrical, constraints, exceptions, SDC, power, IR
drop and the goals). The project's own checks pass for the scan shift of the
routed netlist (all 8 chains flush), the four-state reset check, the
floorplan and scan targets, `clk_mem` skew across regions, rck skew, the
gated fraction, one gate at each tap and every gate enable at both corners.
CI (`.ci/run`) passed from a fresh clone of `fd4fb9c` with an empty `HOME`.

Closed since release 1.0 (run S7): the DRC marker, a met3 hole under the
minimum hole area that the detailed router does not check (a new stage
closes any such hole with a patch of its own net; it closed S7's, and the
routing of S8 to S10 had none); and the `clk_mem` skew,
0.615 ns in S7 and 0.485 ns now, after a clock balance on the extracted
wires in the first ECO round.

Open, as listed in `signoff/pending`:

- `clk_mem` insertion 5.163 ns at ss_100C_1v60 against 4.0 ns (1.806 ns at
  ff_n40C_1v95). The gates' clock inputs arrive at 2.2 to 3.7 ns, 0.7 ns
  of it in the input and root mux, and the trees below add 1.1 to 3.0 ns in up to
  five levels of clock buffers at 0.36 to 0.62 ns each; the registers of
  each region spread over up to 1 mm, and the tree stage balances on
  placement estimates that read about 0.8 ns less than the extracted wires
  (specification, section 13.5).

The table lists every target of the specification against its figure from
run S10 unless another run is named. Timing at ss and ff, power and the IR
drop rest on the SRAMs' typical-only Liberty with a 10% derate, so they are
estimates.

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Read hit latency | 5 cycles | 4 cycles | S10 `workload` | met |
| Posted write acceptance | 1 cycle | 1 cycle | S10 `workload` | met |
| Line fill stream | 8 cycles | 8 cycles | S10 `workload` | met |
| Read hits and writes per kilocycle | one of each per cycle | 750 and 1,000 at the workload's load | S10 `workload` | recorded |
| Die area (locked limit) | 4,400,000 um2 | 4,370,748 um2 (2416.38 x 1808.80 um) | S10 | met |
| Outline | under 7 mm2, about 1.4:1 | core 2391.54 x 1781.60 um, aspect 1.34 | S10 | met |
| Starting utilization | 55% | 56.3% (cells and taps over the rows); 57.9% final | S10 | met |
| Cells | 130,000 ceiling | 64,915 synthesized, 62,403 placed in the final layout | S10 | met |
| Setup, func, ss / tt / ff | 0 ns | +0.094 / +1.961 / +2.431 ns (estimate) | S10 | met |
| Hold, func, ss / tt / ff | 0 ns | +0.656 / +0.317 / +0.176 ns (estimate) | S10 | met |
| Setup and hold, shift | 0 ns | setup +0.564 ns (ss), hold +0.176 ns (ff) (estimate) | S10 | met |
| Clock-pin slew, typical | 150 ps | 120.8 ps | S10 | met |
| Clock-path slew, every clock-network pin | 1.0 ns (SDC) | 0.646 ns (ss), 0.264 ns (ff) | S10 clock report | met |
| clk_mem insertion | 4.0 ns | 5.163 ns (ss), 1.806 ns (ff) | S10 clock report | open |
| clk_mem skew across regions | 0.6 ns | 0.485 ns (ss), 0.169 ns (ff) | S10 clock report | met |
| rck skew | 0.5 ns | 0.082 ns (ram), 0.029 ns (flash) | S10 clock report | met |
| Flops behind a regional gate | 90% | 97.4% | S10 clock report | met |
| One gate at each tap; gate enables at both corners | no exception | all met | S10 clock report | met |
| Routing on met1 to met5 | no overflow, no DRC | no global-route overflow, 0 router violations, 0 deck markers | S10 | met |
| Antenna | none | none | S10 | met |
| Static IR per rail | 2% | 0.18% (3.25 mV), estimate | S10 | met |
| Power at the workload | recorded | 193.2 mW (SRAMs 122.1 mW), estimate | S10 | recorded |
| Mutants caught | sign-off's bar | 93.3% (control 100%); 2 survive: the cache busy flag, caught only by the project's gate-enable check outside the sign-off bench, and a data-port retry response, equivalent by reasoning (no proof) | S10 | met |
| Coverage | sign-off's bar | 99.46% lines, 98.91% branches | S10 | met |
| Scan chains | 8, about equal | 8 chains of 1,211 or 1,212 flops, all flush | S10 scan shift | met |

The block's mean `clk_mem` arrival at the registers is 4.78 ns at ss and
1.67 ns at ff, 0.98 ns after and 2.14 ns before the neighbor's clock at
3.8 ns (`doc/clock_table.rst`, generated from run S10). The integration notes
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
                     # the floorplan and scan target check; sign-off's early
                     # check on the placed DEF; equivalence of the routed
                     # netlist with the RTL
    make bench       # every testbench run in both simulators
    make final views # the layout to GDS and the hand-off views (LEF, Liberty
                     # at three corners, netlist, SPEF, SDC of both modes)
    make model       # the Murphi models (outside CI)
    make signoff     # the whole sign-off run, then the scan shift test of
                     # the routed netlist, the four-state reset check, the
                     # clock tree table and checks, and the floorplan check

`build/` is a link to a folder outside the checkout that the user makes
(`.ci/run` makes a new one for each run). From a fresh clone with an empty
`HOME` and only the system folders on the `PATH`, `.ci/run` passed in 16.5
minutes at commit `fd4fb9c`, beside a sign-off run (bench, coverage and
mutants 4.0 minutes, the flow to the final layout 10.8 minutes, early
sign-off 1.3 minutes, routed equivalence 15 seconds). Where python3 lacks
pytest or the klayout module, it installs them into a virtual environment
in the build folder. `make signoff` fails at its end for as long as the
clock report misses the insertion limit. `make signoff
SIGNOFF_FLAGS=--record` also records the run's figures in
`runs/signoff.csv`.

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
