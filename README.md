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

The picture is the final layout of release 1.2 (ECO 1 in run S12, drawn by
`flow/gds.py`, met1 to met4): bank 0's four 512x32 SRAMs at the west edge,
the logic column with the AHB ports in the north and the sequencers in the
south, the column of tag (south) and write-buffer (north) SRAMs, the east
channel and bank 1 at the east edge. It differs from release 1.1's layout
in 12 cells.

## Status

**Release 1.2 (commit `cec1e77`) is the last signed-off release.** The
main line is the base of release 2.0, the block's first power recovery,
which clocks each SRAM port only in cycles in which it is selected
(specification, section 19). It is not signed off yet.

The base folds ECO 1 into the sources: the RTL holds the change of
`rtl/xip_cache.sv`, `design.json` lists the bench run `cache_inv_fill`, and
the bench in `tb/` is release 1.2's. The bench files are held fixed for
release 2.0, and `tb/pending` is the list of open items.

| Release | Commit | Sign-off run | State | How to build |
|---|---|---|---|---|
| 1.0 | `4a779bf` | S7 | not signed off | `make signoff` at `4a779bf` |
| 1.1 | `3b891a9` | S11, and S12 again | signed off (`--release`: 30 passed) | `make signoff` at `3b891a9` or `cec1e77` |
| 1.2 (ECO 1) | `cec1e77` | S12 | signed off (`--release`: 31 passed) | `make signoff` at `cec1e77`, whose `make eco1-final eco1-views` build ECO 1 on release 1.1's layout |
| 2.0 | none yet | none yet | in work | `make signoff` on the main line |

Release 1.2 is release 1.1 with ECO 1, which lets no line fill that was
running at a write of `CTRL.CACHE_INV` set its line valid (interface
specification, section 7.3). It was built as an ECO on release 1.1's
routed database, with its RTL and bench changes as patches in `eco/`, and
signed off in run S12 from a clean checkout of `cec1e77`:

    SIGNOFF PASS sunchales_xip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sunchales_xip_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    make eco1-signoff: every step passed
    make signoff: every step passed

Specification section 18 describes ECO 1, `doc/design_review.rst` section 4
holds the review of its rule, and `runs/E1_cache_inv_eco.rst` the runs.

Open points that are not misses (specification, section 15):

- Each write of `CTRL.CACHE_INV` that lands in a fill costs the reads that
  wait for it one more fill, and writes closer than 1 us apart can hold
  such reads, and the drains, without bound. Software keeps the writes
  1 us apart (interface specification, section 7.3). No test covers the
  added wait (review finding E4).
- The skew limit is read as the spread of the late arrivals at one corner
  (0.494 ns at ss). Counted as latest late arrival plus 5% less earliest
  early arrival less 5%, as sign-off's `clock_skew` figure counts it, the
  skew is 1.026 ns; the review's finding K2 on this was not adopted, and
  the paths between regions carry that variation in sign-off's timing
  checks, which pass.
- Two mutants survive within sign-off's bars, in both releases (21 and 24
  in 1.1, 22 and 25 in ECO 1). The cache busy flag held set changes no
  output, and the project's gate enable check, which catches it on both
  RTLs, reads inside the design. Sign-off's mutant run builds its benches
  on a flattened netlist, so the check runs in CI on its own. The data-port
  retry response: the equivalence checker gave no answer in 10 minutes
  (`make equiv-mutant24`), and a formal proof with the open tools on a
  reduced model (`make proof-mutant24`, run M2) shows that the outputs
  agree as long as the master holds the AHB rule on `HREADY`; without that
  rule the two designs part inside the port.

The table lists every target of the specification against its figure for
release 1.1 (run S11) and release 1.2 (run S12). Timing at ss and ff, power
and the IR drop rest on the SRAMs' typical-only Liberty with a 10% derate,
so they are estimates.

| Target (specification) | Limit | Release 1.1 (S11) | Release 1.2 (S12) | State |
|---|---|---|---|---|
| Read hit latency | 5 cycles | 4 cycles | 4 cycles | met |
| Posted write acceptance | 1 cycle | 1 cycle | 1 cycle | met |
| Line fill stream | 8 cycles | 8 cycles | 8 cycles | met |
| Read hits and writes per kilocycle | one of each per cycle | 750 and 1,000 at the workload's load | the same | recorded |
| `CTRL.CACHE_INV` during a fill | no stale line after `PREADY` | fails (`cache_inv_fill`) | passes | met in 1.2 |
| Die area (locked limit) | 4,400,000 um2 | 4,370,748 um2 (2416.38 x 1808.80 um) | the same | met |
| Outline | under 7 mm2, about 1.4:1 | core 2391.54 x 1781.60 um, aspect 1.34 | the same | met |
| Starting utilization | 55% | 56.3%; 58.1% final | 58.1% final | met |
| Cells | 130,000 ceiling | 64,915 synthesized, 62,552 placed | 65,423 synthesized (copy), 62,565 placed | met |
| Setup, func, ss / tt / ff | 0 ns | +0.276 / +1.972 / +2.439 ns | +0.253 / +1.968 / +2.437 ns | met |
| Hold, func, ss / tt / ff | 0 ns | +0.619 / +0.300 / +0.176 ns | +0.619 / +0.300 / +0.176 ns | met |
| Setup and hold, shift | 0 ns | setup +0.812 ns (ss), hold +0.176 ns (ff) | the same | met |
| Clock-pin slew, typical | 150 ps | 139.8 ps | 139.8 ps | met |
| Clock-path slew, every clock-network pin | 1.0 ns (SDC) | 0.752 ns (ss), 0.327 ns (ff) | the same | met |
| clk_mem insertion, with 5% variation | 4.0 ns | 3.876 ns (ss), 1.360 ns (ff) | the same | met |
| clk_mem skew across regions | 0.6 ns | 0.494 ns (ss), 0.175 ns (ff) | the same | met |
| rck skew | 0.5 ns | 0.083 ns (ram), 0.066 ns (flash) | the same | met |
| Flops behind a regional gate | 90% | 97.4% | 97.4% | met |
| One gate at each tap; gate enables at both corners | no exception | all met | all met | met |
| Routing on met1 to met5 | no overflow, no DRC | no overflow, 0 router violations, 0 deck markers | touched nets routed again, 0 router violations, 0 deck markers | met |
| Antenna | none | none | none | met |
| Static IR per rail | 2% | 0.18% (3.25 mV) | 0.18% (3.25 mV) | met |
| Power at the workload | recorded | 194.6 mW (SRAMs 122.1 mW) | 194.6 mW | recorded |
| Mutants caught | sign-off's bar | 93.3% (control 100%), 2 survive | 93.3% (control 100%), 2 survive | met |
| Coverage | sign-off's bar | 99.46% lines, 98.91% branches | the same | met |
| Scan chains | 8, about equal | 8 chains of 1,211 or 1,212 flops, all flush | 1,211 to 1,213 flops, all flush | met |
| ECO 1 cells added, removed, resized, moved | 13, 0, 0, 0 (section 18.2) | n/a | 12, 0, 0, 0 | met |
| ECO 1 nets rerouted | 300 | n/a | 207 | met |

The block's mean `clk_mem` arrival at the registers is 3.24 ns at ss and
1.16 ns at ff in both releases, 0.56 ns and 2.64 ns before the neighbor's
clock at 3.8 ns (`doc/clock_table.rst`, generated from release 1.2's layout
in run S12). The integration notes are `doc/integration.rst`.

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
                     # negative slack that tb/pending does not list;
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
`HOME` and only the system folders on the `PATH`, `.ci/run` passed in 27.1
minutes at commit `cec1e77`, beside run S12 (bench, coverage and mutants
3.4 minutes, the gate enable check 2.3 minutes, the flow to the final
layout 11.2 minutes, early sign-off 1.7 minutes, routed equivalence 19
seconds, and ECO 1's bench 1.0 minute, gate check 2.6 minutes, layout 4.0
minutes and routed equivalence 21 seconds). Where python3 lacks pytest or
the klayout module, it installs them into a virtual environment in the
build folder. `make signoff SIGNOFF_FLAGS=--record` also records the run's
figures in `runs/signoff.csv`. `make clock_path` lists the stages of the
path to each region's latest `clk_mem` sink, and `make equiv-mutant24` and
`make proof-mutant24` repeat the two runs on mutant 24 (the first ends
without an answer).

## Hand-off views

`make views` writes the views of the layout that the checkout builds to
`build/views/`, and none is committed. Release 1.2's views come from
`make eco1-views` at commit `cec1e77` (`build/eco1/views/`), release 1.1's
from `make views` at `3b891a9`. Each SDC stands alone, with every port delay a plain number
against the clock at the block pin (specification, section 17).

| View | File | Target |
|---|---|---|
| Layout | `sunchales_xip.gds` | `make views` |
| Abstract with pins and obstructions as drawn | `sunchales_xip.lef` | `make views` |
| Netlist without tap, decap and fill cells | `sunchales_xip.v` | `make views` |
| Parasitics at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 | `sunchales_xip_CORNER.spef` | `make views` |
| Timing model of the `func` mode at each corner | `sunchales_xip_CORNER.lib` | `make views` |
| Constraints of `func` and `shift` at each corner | `sunchales_xip_MODE_CORNER.sdc` | `make views` |
| Clock insertion and skew by region (committed) | `doc/clock_table.rst` | `make clock_table` (release 1.2's: `make eco1-clock-table` at `cec1e77`) |

`make views-check` reads every view back in OpenSTA and compares it with
the block's own constraints and netlist. It was run on release 1.1's views
and not on release 1.2's.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and the list of open items (`tb/pending`) |
| `model/` | Murphi models and the Python reference model |
| `tests/` | bench runner and gate enable check, reference-model tests, scan shift and reset tests, test cases |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, placement, scan, clock tree, routing, ECO and report scripts |
| `tools/` | tool commands, synthesis script and tool notes |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface specification, review table, integration notes, generated clock table, layout picture |
| `runs/` | table of runs, the record of each run and `signoff.csv` |
