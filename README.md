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

The picture is the final layout of release 2.0 (run S13, drawn by
`flow/gds.py`, met1 to met4): bank 0's four 512x32 SRAMs at the west edge,
the logic column with the AHB ports in the north and the sequencers in the
south, the column of tag (south) and write-buffer (north) SRAMs, the east
channel and bank 1 at the east edge. Outline, macros, pins and grid are
those of release 1.2.

## Status

**Signed off. Release 2.0 is commit `1251695`.**
Release 2.0 is the block's first power recovery. It has the function,
outline and pins of release 1.2 and clocks each SRAM port only in cycles
in which that port is selected, through one clock gate for each of the 24
SRAM ports (specification, section 19). The workload power fell from
194.6 mW to 142.2 mW against a goal of 150 mW. From a clean checkout of
`1251695` with an empty build folder, `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_RUN=S13` (run S13, 34.0 minutes) ended with these lines:

    SIGNOFF PASS sunchales_xip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: every step passed

`signoff run signoff/sunchales_xip.toml --release` on the build of run S13
then ended `SIGNOFF PASS sunchales_xip: 30 passed; not applicable: frozen, rebuilt, levels, faults`. The commits after `1251695` add the sign-off
record, documents, run records and generated tables.

| Release | Commit | Sign-off run | State | How to build |
|---|---|---|---|---|
| 1.0 | `4a779bf` | S7 | not signed off | `make signoff` at `4a779bf` |
| 1.1 | `3b891a9` | S11, and S12 again | signed off (`--release`: 30 passed) | `make signoff` at `3b891a9` or `cec1e77` |
| 1.2 (ECO 1) | `cec1e77` | S12 | signed off (`--release`: 31 passed) | `make signoff` at `cec1e77`, which builds release 1.1 and then ECO 1 on its layout (`make eco1-final eco1-views`) |
| 2.0 | `1251695` | S13 | signed off (`--release`: 30 passed) | `make signoff` at `1251695` |

Release 2.1 is in work. From it the skew limits of the specification
(section 7.3) are counted with on-chip variation, as the insertion limit
is: over every pair of clock pins, the late arrival at one less the early
arrival at the other, less the variation of the path that they share. On
release 2.0's layout `clk_mem` reads 0.743 ns at ss against the 0.6 ns
limit (0.277 ns at ff), which `tb/pending` lists as
`clk_mem_skew_variation` (`runs/V1_skew_variation.rst`). The rck trees
read 0.102 ns and 0.175 ns against 0.5 ns.

Release 2.0 folds ECO 1 into the sources (the change of `rtl/xip_cache.sv`
and the bench run `cache_inv_fill`), and the bench in `tb/` is release
1.2's, held fixed in the lock. `tb/pending` is the list of open items. The plan was reviewed before its RTL was written
(`doc/design_review.rst` section 5, findings P1 to P8), and the runs are in
`runs/W1_sram_port_gates.rst`.

Closed (run S13): every check of the sign-off command (lock, design, size,
structure, bench, coverage and mutants, gate-level simulation, equivalence
with the synthesized netlist, the RTL register check, crossings,
placement, macros, grid, routing, antennas, DRC, LVS, parasitics, corners,
timing of both modes at every corner, clocks, electrical, constraints,
exceptions, SDC, power, IR drop and the goals, the power goal included),
and every project check: the scan shift of the routed netlist (all 8 chains
flush), the four-state reset check, the clock report with the 24 port gates
(insertion, skew, gated fraction and every enable at both corners), the
floorplan and scan targets, the abstract's outline and pins against
release 1.2's, the SRAM pin slack report and the power table. The gate
enable check (CI) also holds each SRAM port's clock to its select at every
edge. CI (`.ci/run`) passed from a fresh clone of `1251695` with an empty
`HOME` in 27.6 minutes, and its equivalence checker proved the routed
netlist equal to the RTL.

The power of both releases at the workload is listed by group below
(`make power-table` on the sign-off runs S12 and S13; the SRAM figure of the
limits is 6 mW for each 512x32 and 4 mW for each 256x32, which no design
change reaches).

| Group | 1.2 (S12) | 2.0 (S13) |
|---|---|---|
| SRAM clock pins, from the SRAM views | 57.82 mW | 6.80 mW |
| SRAM figure of the limits | 64.00 mW | 64.00 mW |
| Clock network (2.0: 0.09 mW in the 24 port gates) | 26.18 mW | 25.07 mW |
| Register clock pins | 38.92 mW | 38.91 mW |
| Other register power | 0.40 mW | 0.41 mW |
| Other logic | 7.16 mW | 6.84 mW |
| Leakage | 0.18 mW | 0.18 mW |
| `power_mw` | 194.65 mW | 142.21 mW |

Open points that are not misses (specification, sections 15 and 19):

- The lookup address into port 1 of the bank macros keeps +0.17 ns of
  setup at ss, below the plan's budget of +0.6 ns (specification, section
  19.6), because the port gates clock the bank read ports up to 0.3 ns
  earlier. Sign-off's timing with 5% variation passes.
- The clock-pin slew at tt is 147.3 ps against the 150 ps limit (139.8 ps
  in release 1.2).
- Each write of `CTRL.CACHE_INV` that lands in a fill costs the reads that
  wait for it one more fill, and writes closer than 1 us apart can hold
  such reads, and the drains, without bound. Software keeps the writes
  1 us apart (interface specification, section 7.3). No test covers the
  added wait (review finding E4).
- Release 2.0 read the skew limit as the spread of the late arrivals at
  one corner (0.499 ns at ss). Counted with on-chip variation, as release
  2.1 counts it, the skew of release 2.0 is 0.743 ns at ss. The clock
  report of release 2.0 added the 5% late derate twice to its insertion
  and to the skew with variation that it printed for information
  (1.050 ns); counted once, the insertion is 3.588 ns.
- Two mutants survive within sign-off's bars, as in release 1.2 (22 and
  25). The cache busy flag held set changes no output, and the project's
  gate enable check, which catches it, reads inside the design. Sign-off's
  mutant run builds its benches on a flattened netlist, so the check runs
  in CI on its own. The data-port retry response: the equivalence checker
  gave no answer in 10 minutes (`make equiv-mutant24`), and a formal proof
  with the open tools on a reduced model (`make proof-mutant24`, run M2)
  shows that the outputs agree as long as the master holds the AHB rule on
  `HREADY`; without that rule the two designs part inside the port.
- A port gate held open changes no output either, so no run of the locked
  bench finds it; the gate enable check does (review finding P7).

The table lists every target of the specification against its figure for
release 1.2 (run S12) and release 2.0 (run S13). Timing at ss and ff, power
and the IR drop rest on the SRAMs' typical-only Liberty with a 10% derate,
so they are estimates.

| Target (specification) | Limit | Release 1.2 (S12) | Release 2.0 (S13) | State |
|---|---|---|---|---|
| Read hit latency | 5 cycles | 4 cycles | 4 cycles | met |
| Posted write acceptance | 1 cycle | 1 cycle | 1 cycle | met |
| Line fill stream | 8 cycles | 8 cycles | 8 cycles | met |
| Read hits and writes per kilocycle | one of each per cycle | 750 and 1,000 at the workload's load | the same | recorded |
| `CTRL.CACHE_INV` during a fill | no stale line after `PREADY` | passes | passes | met |
| Power at the workload (`power_mw`) | 150 mW (release 2.0 goal) | 194.6 mW | 142.2 mW | met |
| Die area (locked limit) | 4,400,000 um2 | 4,370,748 um2 (2416.38 x 1808.80 um) | the same | met |
| Outline and pins | release 1.2's | reference | equal (`make lef-compare`) | met |
| Starting utilization | 55% | 58.1% final | 56.1%; 58.4% placed | met |
| Cells | 130,000 ceiling | 65,423 synthesized, 62,565 placed | 64,764 synthesized, 62,818 placed | met |
| Setup, func, ss / tt / ff | 0 ns | +0.253 / +1.968 / +2.437 ns | +0.171 / +2.152 / +2.562 ns | met |
| Hold, func, ss / tt / ff | 0 ns | +0.619 / +0.300 / +0.176 ns | +0.664 / +0.313 / +0.175 ns | met |
| Setup and hold, shift | 0 ns | setup +0.812 ns (ss), hold +0.176 ns (ff) | setup +1.321 ns (ss), hold +0.180 ns (ff) | met |
| Clock-pin slew, typical | 150 ps | 139.8 ps | 147.3 ps | met |
| Clock-path slew, every clock-network pin | 1.0 ns (SDC) | 0.752 ns (ss), 0.327 ns (ff) | 0.666 ns (ss), 0.274 ns (ff) | met |
| clk_mem insertion, with 5% variation | 4.0 ns | 3.876 ns (ss), 1.360 ns (ff), 5% added twice | 3.768 ns (ss), 1.334 ns (ff), 5% added twice; 3.588 ns (ss), 1.270 ns (ff) counted once | met |
| clk_mem skew with on-chip variation (from release 2.1) | 0.6 ns | not measured | 0.743 ns (ss), 0.277 ns (ff) | missed (open for 2.1) |
| clk_mem spread of the late arrivals (the skew count up to 2.0) | none from 2.1 (0.6 ns up to 2.0) | 0.494 ns (ss), 0.175 ns (ff) | 0.499 ns (ss), 0.194 ns (ff) | recorded |
| rck skew (2.0: spread; with on-chip variation at ss in brackets) | 0.5 ns | 0.083 ns (ram), 0.066 ns (flash) | 0.037 ns (ram), 0.101 ns (flash) [0.102 ns, 0.175 ns] | met |
| Flops behind a regional gate | 90% | 97.4% | 97.4% | met |
| One gate at each tap; gate enables at both corners | no exception | all met | all met, the 24 port gates included (+0.945 ns setup, +0.556 ns hold) | met |
| Routing on met1 to met5 | no overflow, no DRC | no overflow, 0 router violations, 0 deck markers | the same | met |
| Antenna | none | none | none | met |
| Static IR per rail | 2% | 0.18% (3.25 mV) | 0.11% (1.9 mV) | met |
| Mutants caught | sign-off's bar | 93.3% (control 100%), 2 survive | the same | met |
| Coverage | sign-off's bar | 99.46% lines, 98.91% branches | the same | met |
| Scan chains | 8, about equal | 1,211 to 1,213 flops, all flush | 1,211 or 1,212 flops, all flush | met |

The block's mean `clk_mem` arrival at the registers is 3.06 ns at ss and
1.10 ns at ff in release 2.0 (3.24 ns and 1.16 ns in release 1.2), 0.74 ns
and 2.70 ns before the neighbor's clock at 3.8 ns (`doc/clock_table.rst`,
generated from release 2.0's layout in run S13). The integration notes are
`doc/integration.rst`.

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
                     # clock tree table and checks (port gates included),
                     # the floorplan check, the abstract against release
                     # 1.2's (make lef-compare), the SRAM pin slack report
                     # (make sram-timing) and the power table by group
                     # (make power-table)

`build/` is a link to a folder outside the checkout that the user makes
(`.ci/run` makes a new one for each run). From a fresh clone with an empty
`HOME` and only the system folders on the `PATH`, `.ci/run` passed in 27.6
minutes at commit `1251695`, beside run S13 (bench, coverage and mutants
3.6 minutes, the gate enable check 2.3 minutes, the flow to the final
layout 20.1 minutes with S13 sharing the cores, early sign-off 1.2
minutes, routed equivalence 13 seconds). Where python3 lacks pytest or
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
| Clock insertion and skew by region, port gates included (committed, release 2.0) | `doc/clock_table.rst` | `make clock_table` (release 1.2's: `make eco1-clock-table` at `cec1e77`) |

`make views-check` reads every view back in OpenSTA and compares it with
the block's own constraints and netlist. It was run on release 1.1's views
and not on those of releases 1.2 and 2.0.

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
| `doc/` | specification, interface specification, review table, integration notes, generated clock table and power tables, layout picture |
| `runs/` | table of runs, the record of each run and `signoff.csv` |
