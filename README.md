# Sunchales-XIP

Sunchales-XIP is the execute-in-place controller of a display MCU. Three
AHB-Lite ports (CPU instruction, CPU data and a 64-bit system port) reach one
HyperRAM and one octal flash through per-port remappers, a shared 16 KB
4-way read cache and a 64-entry posted write buffer for the RAM. Two
sequencers drive 16-bit SDR PHY ports at 100 MHz, read data returns through
dual-clock capture FIFOs, and an APB register file sets the map and timing.
It is one flat block, `sunchales_xip`, in sky130hd with 12 SRAMs and a
regionally gated `clk_mem` trunk.

![Placed layout](doc/layout.png)

The picture is the placed layout of run P3 (`make picture`, drawn by
`flow/picture.py`): the two cache-bank columns of four 512x32 SRAMs at the
west and east edges, the tag and write-buffer SRAMs in the centre column, the
AHB ports at the north edge and the sequencers at the south edge.

## Status

The design is **not signed off**. The RTL, testbench, models, constraints and
the flow through placement are in place; the clock tree, routing and the
first whole sign-off run are open. Every figure below names the run it comes
from (see `runs/`), at commit `d65b2ac` for the layout figures and at the
commit that last changed the testbench for the bench figures.

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Read hit latency | 5 cycles | 4 cycles | `workload` run | met |
| Posted write acceptance | 1 cycle | 1 cycle | `workload` run | met |
| Line fill stream | 8 cycles | 8 cycles | `workload` run | met |
| Outline | under 7 mm2, about 1.4:1 | 4.92 mm2, 1.31:1 | run P3 | met; wider corridor pending (R12) |
| Starting utilization | 55% | 38% of rows | run P3 | not met: the macros set the outline |
| Placed cells | about 80,000 planned | 63,585 | run P3 | planned size corrected |
| Setup, slow corner, placed | 0 ns | +0.31 ns (ideal clocks) | run P3 | met at placement |
| clk_mem insertion | 4.0 ns | 5.23 ns | first clock tree | open |
| clk_mem skew | 0.6 ns | 1.34 ns | first clock tree | open |
| rck skew | 0.5 ns | 0.03 ns | first clock tree | met |
| Flops behind a regional gate | 90% | 97.4% | first clock tree | met |
| Gate enables, both corners | no exception | all met | first clock tree | met |
| Routing on met1 to met5 | no overflow | overflow at first try | route trial | open |
| Static IR per rail | 2% | not run | | open |

## Use

The sign-off command `signoff` is a required tool; only its `SIGNOFF PASS`
counts as signed off. The tools that synthesize, place and route, simulate
and check equivalence are named, with their versions and the step each runs,
in `tools/README.rst`.

    make ci          # the test command: lock, design and testbench, model
                     # tests, flow through placement, floorplan check,
                     # early sign-off and equivalence
    make bench       # every testbench run in both simulators
    make place       # synthesis, floorplan, scan swap, placement
    make model       # the Murphi models (outside CI)
    make signoff     # the whole sign-off run

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and its runner |
| `model/` | Murphi models and the Python reference model |
| `tests/` | reference-model tests, scan shift test, test cases |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, placement, scan, clock tree and routing scripts |
| `tools/` | tool commands, synthesis script and tool notes |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification, review table |
| `runs/` | table of runs and the record of each run |
