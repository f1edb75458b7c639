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

The picture is the final layout of run R7 (`make final`, drawn by
`flow/gds.py`, met1 to met4): the two cache-bank columns of four 512x32 SRAMs
at the west and east edges, the tag SRAMs (upper pair) and write-buffer
SRAMs (lower pair) at the sides of the 480 um centre corridor, the AHB ports
at the north edge and the sequencers at the south edge.

## Status

The sign-off command passes: the whole run S4 (commit `fe63c94`, RTL
`b6b9e0d`, layout of run R7) ended `SIGNOFF PASS sunchales_xip: 29 passed;
not applicable: frozen, rebuilt, levels, faults, record` (record in
`runs/S1_full_signoff.rst`, figures in `runs/signoff.csv`). Later commits
change documents and the project's clock report only, not the design, the
constraints or the flow. The block still misses two limits of the
specification that the project's own clock report measures, listed below
and in `signoff/pending`, so it is not yet fit for release as specified.
RTL freeze is declared on the RTL of commit `b6b9e0d` (specification,
section 16): after it, an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

Closed (run S4): bench, coverage and mutants, gate-level simulation of both
netlists, equivalence with the synthesized netlist and the RTL, structure,
crossings, placement, macros, grid, routing, antenna, DRC deck, LVS,
parasitics, corners, timing of both modes at every corner (slack,
electrical, clocks, constraints, exceptions, SDC), power and IR drop. The
project's own checks on the layout of run R7 pass for the scan shift of the
routed netlist (all 8 chains flush), the four-state reset check, routed
equivalence against the RTL, the floorplan and scan targets, rck skew, the
gated fraction, one gate at each tap and every gate enable at both corners.

Open:

- `clk_mem` insertion 5.55 ns and skew across regions 0.90 ns at
  ss_100C_1v60, against 4.0 and 0.6 ns (the project's clock report, run R7;
  2.03 and 0.35 ns at ff_n40C_1v95);
- global routing ends 66 tracks over on 57 gcells, which detailed routing
  closes with no DRC marker (run R7);
- design review case C3: a read stalled on a partly covering write-buffer
  entry can be held off without bound by newer writes to its line;
- four mutants survive and are owed a better test (`runs/S1_full_signoff.rst`,
  section 4);
- the port skew in shift mode has little room: run S3 failed it by 0.085 ns
  on another layout, because the shift balance aims the small roots at the
  mean of all `clk_mem` registers rather than of the port registers;
- row utilization is 27.9% against the 55% target, and the core's aspect is
  1.53 against about 1.4, because the macro arrangement sets the outline.

The figures below name the run they come from (see `runs/`). Layout figures
are from run R7 and the sign-off run S4 on its layout; the bench figures are
from the `workload` run of S4.

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Read hit latency | 5 cycles | 4 cycles | S4 `workload` | met |
| Posted write acceptance | 1 cycle | 1 cycle | S4 `workload` | met |
| Line fill stream | 8 cycles | 8 cycles | S4 `workload` | met |
| Outline | under 7 mm2 | die 2950.90 x 1942.08 um = 5.73 mm2, core aspect 1.53 | R7 | met; 1.4:1 not reached, the macros set it |
| Row utilization | 55% | 27.9% (cells and taps) | R7 | not met: the macros set the outline |
| Cells | about 80,000 planned, 160,000 ceiling | 65,247 synthesized, 61,792 placed, 65,225 final instances | R7, S4 | planned size corrected (specification, section 11) |
| Setup, func, slow corner | 0 ns | +0.132 ns (ss); shift +1.420 ns | S4 | met |
| Hold, both modes, every corner | 0 ns | +0.174 ns (ff, both modes) | S4 | met |
| Clock-pin slew, typical | 150 ps | 105.9 ps | S4 | met |
| Clock-path slew, every clock-network pin | 1.0 ns (SDC) | 0.596 ns (ss), 0.213 ns (ff), func mode | R7 clock report | met |
| clk_mem insertion | 4.0 ns | 5.55 ns (ss), 2.03 ns (ff) | R7 clock report | open |
| clk_mem skew across regions | 0.6 ns | 0.90 ns (ss), 0.35 ns (ff) | R7 clock report | open |
| rck skew | 0.5 ns | 0.08 ns (ram), 0.10 ns (flash) | R7 clock report | met |
| Flops behind a regional gate | 90% | 97.4% | R7 clock report | met |
| One gate at each tap; gate enables at both corners | no exception | all met | R7 clock report | met |
| Routing on met1 to met5 | no overflow, no DRC | 66 tracks over in global routing; 0 router violations, DRC deck clean | R7, S4 | open (global route) |
| Antenna | none | none | S4 | met |
| Static IR per rail | 2% | 0.09% (1.6 mV) | S4 | met |
| Power at the workload | recorded | 198.8 mW (SRAMs 122.0 mW) | S4 | recorded |
| Mutants caught | sign-off's bar | 90% (control mutants 95%); 4 survive | S4 | bar met; survivors open |
| Scan chains | 8, about equal | 8 chains of 1,207 or 1,208 flops, all flush | R7 scan shift | met |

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
                     # illegal macros, unconnected supplies, antennas and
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
(`.ci/run` makes its own). From a fresh clone with an empty `HOME`,
`.ci/run` passed in 13.4 minutes at commit `9a82097` (bench, coverage and
mutants 4.0 minutes, the flow to the final layout 7.5 minutes, early
sign-off 1.5 minutes, routed equivalence 17 seconds). `make signoff` fails
at its end for as long as the clock report misses the insertion and skew
limits.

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
| `doc/` | specification, interface specification, review table, layout picture |
| `runs/` | table of runs, the record of each run and `signoff.csv` |
