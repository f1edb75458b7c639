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

The picture is the final layout of release 2.1 (run S15, drawn by
`flow/gds.py`, met1 to met4): bank 0's four 512x32 SRAMs at the west edge,
the logic column with the AHB ports in the north and the sequencers in the
south, the column of tag (south) and write-buffer (north) SRAMs, the east
channel and bank 1 at the east edge. Outline, macros, pins and grid are
those of release 1.2.

## Status

**Signed off: release 2.1, commit `25ddba8`. Release 2.2 (register-level
clock gates) is not declared: its candidate 3 (commit `e56c3aa`, run S23)
passes the sign-off command but misses the specification's `clk_mem`
insertion and skew limits in the project's clock report; candidates 1 and
2 (commit `0faa01a`, run S17, commit `4f0373e`, run S19) are not signed
off.**

### Candidate 3: four repairs

Candidate 3 repairs four faults that release 2.1 and the earlier
candidates have, in the RTL and the constraints (commit `1b06790`):

| Fault | Repair | Directed test (run) |
|---|---|---|
| A load whose address phase is in its own store's data-phase cycle returned the word from before the store (the CAM searched allocated entries only) | the lookup also compares the write in the write buffer's allocate stage, for the hit, forward, stall record and release | `load_after_store`, data and system ports, line cached and older entry draining (ordering) |
| A write held for room drained to the device address of its region's new `OFFSET` (the write address used the live remap) | every request that is served after cycle 1 uses the page and device held from cycle 1 | `held_write_remap`, `OFFSET` written and the whole region rewritten (regions) |
| Two beats dropped on consecutive strobe edges could leave the overflow flag clear (a toggle crossing at the rate of `clk_mem`) | each toggle is held on the strobe side until the `clk_mem` side returns it, with one pending drop kept | `overflow_twice`, both FIFOs, `clk_mem` at 10.002 ns (fifo) |
| The 20 ns bounds of the APB handshake words rested on an untrue reason | the words are bounded to one `clk_mem` period (10 ns), with the reason as it is | sign-off's timing |

Each directed test fails on the RTL before the repair and passes after it
(the bench, both simulators). The rules are in the interface
specification, sections 3.3, 4.5, 4.6 and 7.4, and the design
specification, sections 3, 4.4, 4.6 and 6. The design's figures are
unchanged: hit 4 cycles, forward 5 (also for a load right after its own
store when the store's bytes cover its bus word), posted write 1, one
lookup and one write a cycle, and the wait bound of specification 4.7.

The repaired netlist did not close through candidate 2's flow (runs H18
to H20, `runs/H18_repairs_layout.rst`), and its first layout (run H21,
sign-off run S20) read worse than candidate 2's (run S19) in setup at ss,
the clock-pin slew at tt and the rows placed. Runs H22 to H27
(`runs/H22_ready_and_clock_slew.rst`) read the cause of each and changed
the flow:

- Setup at ss. The reset synchronizer's output is also the AHB ports'
  ready flag, and the placement's design repair had put its ten logic
  pins at the leaves of the buffer tree of its 4,391 clear pins (4.0 ns
  into a bank 1 port gate enable, -0.375 ns). The placement stage now
  gives the clear and preset pins a buffer of their own
  (`flow/place.tcl`).
- Clock-pin slew at tt. The ECO's clock balance had made a leaf buffer
  smaller, and a later edit of the same round slowed its input (159.2 ps
  at tt). Every func ECO round now checks the register clock pins on its
  extraction and enlarges or splits their drivers
  (`flow/eco_clock_slew.tcl`).
- Rows placed. With the ready flag off the reset tree, the ECO's setup
  repair adds no buffer (2,379 in H21), and the rows hold 61.2%.
- The new layout's `clk_mem` insertion then read 4.189 ns (run S21): the
  balance had made the cache root a `clkbuf_8`, whose net carried 0.87 ns
  of slew. A stage after the func ECO trims the latest sinks back toward
  4.0 ns without taking any sink before the block's earliest
  (`flow/eco_trim.tcl`, `flow/eco_clock_trim.tcl`).

The layout of candidate 3 is run H27 (`make final` at `e56c3aa`), and run
S23 is `make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=S23` at `e56c3aa`
on that build folder. It ended:

    SIGNOFF PASS sunchales_xip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: failed: clock_report

The sign-off command passes on S23: setup at ss +0.185 ns (S20 -0.375 ns,
S19 -0.044 ns), every gate enable met at both corners (SRAM port gates
+0.767 ns setup at ss, +0.483 ns hold at ff), the clock-pin slew at tt
137.4 ps (S20 159.2 ps), the clock-path slew 0.822 ns at ss, 106.14 mW,
the electrical check and DRC, LVS and IR drop (0.117%). The gating proof
and the floorplan check (61.2% of the rows placed) pass. The project's
clock report misses the specification's `clk_mem` insertion, 4.030 ns at
ss against 4.0 ns (S20 4.029 ns), and its skew with on-chip variation,
0.656 ns against 0.6 ns (S20 0.789 ns); `tb/pending` lists both with
their cause. So release 2.2 is not declared, and release 2.1 stays the
signed-off release. The figures of S23 are in the table below, and the
rest of this section is the earlier candidates' and release 2.1's.

Open points of candidate 3 beside its misses:

- The insertion is 1 ps over S20's and 30 ps over the limit. The latest
  sinks lie below the cache root `cache_root_0`, whose subtree spans
  0.34 ns under `clkbuf_16` balance cells that no faster cell can
  replace; the trim stops where a larger shift of the whole subtree would
  take its earliest sink before the block's earliest. A trim inside the
  balance's own rounds (run H25) ended later and left a wiring fault.
- 125 register clock pins under `sdlclkp_4` gates, the largest, stay over
  the ECO's 0.22 ns aim at ss on its extraction (up to 0.243 ns); they
  read at most 137.4 ps at tt in S23.
- Mutant 28 of S20's mutant run (bit 11 of the write buffer's cover mask,
  `~lookup_need`, held at 1) survives, as in S23's run: no test read a
  bus word whose newest entry lacked exactly that byte while the entry's
  storage held a different value. The ordering run probes the cover of
  every entry with one lane missing at a time (commit `1661365`: all 32
  lanes, 192 of the 2,048 entry and lane pairs, each read waiting for a
  drain and a fill), which fails when any lane is taken as covered in
  every entry, but mutant 28 holds one entry's lane only (entry 3, lane
  11), a pair that the probes miss (27 of 30, with sign-off's bench,
  coverage and mutant checks passing). A sweep of every pair would add
  about 110,000 cycles, beyond the bench's 40 s budget.
- The bench's random traffic still accepts either value for a read whose
  address phase is in the cycle in which a write's data phase ends, so
  only the directed cases hold a load to its own port's store. The cycle-1
  page is tested for a held write only, and not for reads that wait for
  ready or retry. The overflow case finds the toggle fault only at the
  timing it places, in a zero-delay simulation (specification, section
  15).
- A beat dropped while an earlier drop is still on its way to `clk_mem` is
  reported at the device's next read, and then sets the flag again even if
  software cleared it in between (interface specification, section 7.4).
- No ECO script or metal patch of H21's layout is kept: the repairs went
  into a new layout from synthesis.
- The layout depends on the Python that runs the tree planner
  (`flow/tree.py`, called by the tree stage). H27 and S23 were built with
  Python 3.11.7. From Python 3.12 the built-in sum of floats is
  compensated, which moves some mid buffers of the cache, ports and
  write-buffer tree plans by 0.01 um, and the rest of the layout follows.
  CI, on the system's Python 3.13.5, built another layout from the same
  flow (run H28, final DEF MD5 `fe981ec6c236...`): its trim stage ended at
  4.092 ns with 21 sinks past 4.0 ns, setup at ss +0.110 ns and hold at ff
  +0.156 ns by the flow's extraction, rows 61.4%. H28 has not been signed
  off. Summing with `math.fsum` would give one plan under both, but
  changes the layout, so it was not done here.
- CI (`.ci/run`) passed from a fresh clone of `d1db6aa` with an empty
  `HOME` in 36.1 minutes (bench, coverage and mutants 4.0 minutes, gate
  checks 6.7 minutes and tests 14 seconds beside the flow, the flow to the
  final layout 34.3 minutes, early sign-off 1.3 minutes, the routed
  equivalence in four steps 22 seconds); the commits after it change
  documents only. Its layout is H28, above.


### Candidates 1 and 2 and release 2.1

The release 2.2 candidates gate 7,488 `clk_mem` register bits through 163
clock gates in the RTL, which the layout copies to some 1,300 gates among
their registers (specification, section 21), and meet the 120 mW power
target (S17: 106.29 mW; release 2.1: 142.72 mW). The second candidate
(`4f0373e`) declares the gated array registers inside their generate
blocks, so that sign-off's RTL register check passes, and places with the
placer's congestion estimate. Its layout misses the clock limits by more
than the first: from a clean checkout of `4f0373e` with an empty build
folder, `make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=S19` (run S19)
ended:

    SIGNOFF FAIL sunchales_xip (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: failed: signoff clock_report

S19 reaches 107.30 mW. It failed the sign-off command's electrical check
(12 clock pins over the 1.0 ns slew at ss, the worst 1.037 ns at two
write-buffer mid buffers; the cause was not read), its slack check (setup at ss -0.044 ns,
`u_cache.busy_q` into the ports' regional gate enable) and its clocks
check (28 clock pins over the 150 ps slew at tt, the worst 155.6 ps at
`scan_lockup_0_0`), and the project's clock report (`clk_mem` insertion 4.355 ns and skew with on-chip variation 1.018 ns at ss against 4.0 and 0.6 ns, and clock-path slew 1.034 ns at ss against 1.0 ns). The RTL register check, the
equivalence, the mutants (28 of 30) and the other checks passed. No ECO
was run on S19's layout for these misses. The first candidate's run S17
ended `SIGNOFF FAIL ... failed: rtl` and `make signoff: failed: signoff
clock_report` (insertion 4.080 ns, skew with variation 0.738 ns at ss).

S19's misses stood in `tb/pending` until run S20's replaced them; the runs are in
`runs/H1_register_gates.rst` (S17, with the before-and-after table) and
`runs/H12_balance_edits.rst` (S19, with what the ECO balance's trials miss
and a balance tried after the gates), and the review of the plan in
`doc/design_review.rst` section 7. The routed equivalence, which gave no
answer as one job on the layouts with register-level gates, proves S19's
routed netlist against the RTL in four steps (`make equiv-routed`, run H17,
`runs/H17_routed_equivalence.rst`): the placement and tree stages copy
gates and move registers between gates that synthesis gave one enable, so
the steps go through netlists in which each such group of gates is merged
into one. `runs/signoff.csv` keeps
release 2.1's recorded figures. The rest of this section is release 2.1's.
Release 2.1 counts the skew limits of the specification (section 7.3)
with on-chip variation, as the insertion limit is: over every pair of
clock pins, the late arrival at one less the early arrival at the other,
less the variation of the path that they share. It has the RTL, bench,
outline, pins and grid of release 2.0, whose layout read 0.743 ns at ss
against the 0.6 ns limit. Release 2.1 reads 0.554 ns at ss and 0.270 ns
at ff (specification, section 20). From a clean checkout of `25ddba8`
with an empty build folder, `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_RUN=S15` (run S15, 45.9 minutes) ended with these lines:

    SIGNOFF PASS sunchales_xip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: every step passed

`signoff run signoff/sunchales_xip.toml --release` on the build of run S15
then ended `SIGNOFF PASS sunchales_xip: 30 passed; not applicable: frozen,
rebuilt, levels, faults`. The commits after `25ddba8` add the sign-off
record, documents, run records and generated tables.

| Release | Commit | Sign-off run | State | How to build |
|---|---|---|---|---|
| 1.0 | `4a779bf` | S7 | not signed off | `make signoff` at `4a779bf` |
| 1.1 | `3b891a9` | S11, and S12 again | signed off (`--release`: 30 passed) | `make signoff` at `3b891a9` or `cec1e77` |
| 1.2 (ECO 1) | `cec1e77` | S12 | signed off (`--release`: 31 passed) | `make signoff` at `cec1e77`, which builds release 1.1 and then ECO 1 on its layout (`make eco1-final eco1-views`) |
| 2.0 | `1251695` | S13 | signed off (`--release`: 30 passed); skew with variation 0.743 ns, over the limit that release 2.1 counts | `make signoff` at `1251695` |
| 2.1 | `25ddba8` | S15 | signed off (`--release`: 30 passed) | `make signoff` at `25ddba8` |
| 2.2 candidate | `0faa01a` | S17 | not signed off: insertion and skew with variation over their limits, RTL register check fails; 106.29 mW | `make signoff` at `0faa01a` |
| 2.2 candidate 2 | `4f0373e` | S19 | not signed off: insertion, skew with variation, setup at ss and two slew limits missed; RTL register check passes; 107.30 mW | `make signoff` at `4f0373e` |
| 2.2 candidate 3 (four repairs), first layout | `b1e4872` | S20 | not signed off: setup at ss, clock-pin slew at tt, insertion, skew with variation and row utilization missed; 108.41 mW | `make signoff` at `b1e4872` |
| 2.2 candidate 3 (four repairs) | `e56c3aa` | S23 | sign-off command passes (29 passed); insertion (4.030 ns) and skew with variation (0.656 ns) over the specification's limits in the clock report, so not declared; 106.14 mW | `make signoff` at `e56c3aa` or later |

Release 2.1 changes only the layout flow. The tree plan holds each mid
buffer's loads to a 400 um span, the ECO balances the clock on the
extracted wires by lifting every sink that lies more than 0.20 ns before
the latest to within 0.10 ns of it, in two rounds, and the antenna stage
gives a pin that its diodes did not cure a buffer of its own. The plan
was reviewed before the first layout run (`doc/design_review.rst` section
6, findings Q1 to Q15), and the runs are in `runs/V1_skew_variation.rst`.
For release 2.1, `tb/pending`, the list of open items, was empty. It
listed `clk_mem_skew_variation` from the first commit of that work
(0.743 ns on release 2.0's layout) until the commit of the release flow,
after run V2 had met the limit. Release 2.1's bench in `tb/` was release
1.2's, held fixed in the lock; the lock no longer holds the bench, and
candidate 3 adds its directed tests to it.

Closed (run S15): every check of the sign-off command (lock, design, size,
structure, bench, coverage and mutants, gate-level simulation, equivalence
with the synthesized netlist, the RTL register check, crossings,
placement, macros, grid, routing, antennas, DRC, LVS, parasitics, corners,
timing of both modes at every corner, clocks, electrical, constraints,
exceptions, SDC, power, IR drop and the goals, the power goal included),
and every project check: the scan shift of the routed netlist (all 8 chains
flush), the four-state reset check, the clock report (insertion, the skew
with on-chip variation of `clk_mem`, `rck_ram` and `rck_flash` at both
corners, the gated fraction, the 24 port gates and every enable at both
corners), the floorplan and scan targets, the abstract's outline and pins
against release 1.2's, the SRAM pin slack report and the power table. The
worst pair of the clock report agrees with the timer's own arrival
reports (`make clock-pair`), and `make views-check` passed on the views
of releases 2.0 and 2.1 (runs S13 and S15). The gate enable check (CI) also holds each SRAM port's clock to its
select at every edge. CI (`.ci/run`) passed from a fresh clone of
`25ddba8` with an empty `HOME` in 25.9 minutes, and its equivalence
checker proved the routed netlist equal to the RTL.

The power of the releases at the workload is listed by group below
(`make power-table` on the sign-off runs S12, S13, S15, S17, S19 and S23; the SRAM
figure of the limits is 6 mW for each 512x32 and 4 mW for each 256x32,
which no design change reaches).

| Group | 1.2 (S12) | 2.0 (S13) | 2.1 (S15) | 2.2 candidate (S17) | 2.2 candidate 2 (S19) | 2.2 candidate 3 (S23) |
|---|---|---|---|---|---|---|
| SRAM clock pins, from the SRAM views | 57.82 mW | 6.80 mW | 6.80 mW | 6.80 mW | 6.80 mW | 6.80 mW |
| SRAM figure of the limits | 64.00 mW | 64.00 mW | 64.00 mW | 64.00 mW | 64.00 mW | 64.00 mW |
| Clock network (2.0 to 2.2: 0.09 mW in the 24 port gates; 2.2: 3.61 mW in 1,316 register-level gates in S17, 3.47 mW in 1,263 in S19, 3.57 mW in 1,299 in S23) | 26.18 mW | 25.07 mW | 25.56 mW | 20.41 mW | 21.65 mW | 20.58 mW |
| Register clock pins | 38.92 mW | 38.91 mW | 38.91 mW | 7.29 mW | 7.29 mW | 7.30 mW |
| Other register power | 0.40 mW | 0.41 mW | 0.41 mW | 0.41 mW | 0.40 mW | 0.41 mW |
| Other logic | 7.16 mW | 6.84 mW | 6.85 mW | 7.21 mW | 6.98 mW | 6.86 mW |
| Leakage | 0.18 mW | 0.18 mW | 0.18 mW | 0.18 mW | 0.18 mW | 0.18 mW |
| `power_mw` | 194.65 mW | 142.21 mW | 142.72 mW | 106.29 mW | 107.30 mW | 106.14 mW |

Misses and open points of the release 2.2 candidates (runs S17 and S19):

- `clk_mem` insertion and skew with on-chip variation at ss: 4.080 and
  0.738 ns in S17, 4.355 and 1.018 ns in S19, against 4.0 and 0.6 ns
  (0.294 and 0.344 ns at ff). The ECO's clock balance lifts early subtrees
  with cells whose trials come out later once routed: every tree net that
  an edit changes is laid anew, later for every sink below it (run H12).
  A balance that changes no tree net took some 1,900 cells and left the
  router short of tracks at bank 0's south channel (run S18). Listed in
  `tb/pending` with candidate 3's figures (S23: 4.030 and 0.656 ns).
- S19 also misses setup at ss by 0.044 ns (`u_cache.busy_q` into the ports'
  regional gate enable, launched below a balance cell of 0.60 ns), the
  1.0 ns clock slew at ss on 12 pins (1.037 ns: the balance resized the
  root `wbuf_root_3` to a `clkbuf_8`, and its trial held only the slew at
  the register clock pins below it) and the 150 ps clock-pin slew at tt on
  28 pins (155.6 ps, worst at a scan lockup latch some 100 um from the
  PLRU gate whose net clocks it), listed in `tb/pending` until S20; no ECO
  was run on its layout for them.
- Sign-off's RTL register check failed on S17, whose RTL wrote each element
  of three arrays on its own gated clock, which a plain read keeps as
  memories (`$mem_v2`). The second candidate declares those registers in
  their generate blocks, and the check passes on S19;
  `tests/test_rtl_memories.py` fails on any memory cell in the RTL.
- Mutants: S17's run could not try some mutants for the memory cells; on
  the second candidate's RTL 28 of 30 are killed (93.3%) and every control
  mutant, and the survivors are release 2.1's two. The wider gate enable
  (mutant 104) survives the locked bench and fails the register gate
  check.
- The routed netlist against the RTL (the CI's last step): as one job the
  equivalence checker gave no answer within 900 s on the routed netlists
  of S17 and S19, since the layout copies gates (1,100 copies in S19) and
  moves registers between gates that synthesis gave one enable (558
  register file bits among the 32 regional gates of `u_regs`). Run H17
  proves S19's routed netlist in four steps through netlists in which each
  such group is merged into one gate (28 s); the register-by-register
  steps assume that a copy powers up as its gate. Sign-off's equivalence
  of the synthesized netlist, its RTL register check (S19) and the gating
  proof against release 2.1 pass.
- The ECO took 34.9 minutes in S17 (12.7 in release 2.1) and about 45 in
  S19, so CI, which builds the layout through the ECO, took 60.3 minutes
  from a fresh clone of `3628e19`, and 54.8 minutes from `e6ccc38` with
  the checks beside the layout, against its aim of about 30 minutes.
- The layout scripts call four commands of the router's own outside
  `tools/`, which `tools/README.rst` lists.
- The build folder of run S15 lost its stages from synthesis to the tree
  by a mistaken rebuild, and they were rebuilt from `25ddba8`; the enable
  survey came out the same from them.

Open points of release 2.1 that are not misses (specification, sections
15, 19 and 20):

- The skew with on-chip variation meets its limit with 0.046 ns to spare
  at ss (0.554 ns), short of the plan's 0.46 ns. The ECO's balance cells
  came out up to 0.16 ns later once routed than in their trials, and the
  latest sinks lie below them. Run V2 reached 0.523 ns with slower trials
  (an ECO of 28.5 minutes in place of 13).
- The balance raised the mean `clk_mem` arrival by 0.21 ns at ss, from
  which the input budgets count. The worst setup path at ss is the
  recovery of `rst_mem_n` at a port register, +0.050 ns (release 2.0's
  worst path kept +0.171 ns). The top must align to the new mean arrival
  (integration notes, section 2).
- The lookup address into port 1 of the bank macros keeps +0.098 ns of
  setup at ss (+0.17 ns in release 2.0), below the plan's budget of
  +0.6 ns (specification, section 19.6). Sign-off's timing with 5%
  variation passes.
- The clock-pin slew at tt is 146.1 ps against the 150 ps limit.
- Each write of `CTRL.CACHE_INV` that lands in a fill costs the reads that
  wait for it one more fill, and writes closer than 1 us apart can hold
  such reads, and the drains, without bound. Software keeps the writes
  1 us apart (interface specification, section 7.3). No test covers the
  added wait (review finding E4).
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
- Releases up to 2.0 read the skew limit as the spread of the late
  arrivals, and their clock report added the 5% late derate twice to the
  insertion (3.768 ns for release 2.0, 3.588 ns counted once).

The table lists every target of the specification against its figure for
release 2.0 (run S13), release 2.1 (run S15), the second release 2.2
candidate (run S19, `4f0373e`) and candidate 3 (run S23, `e56c3aa`), with
their misses in bold. The first
candidate's figures against release 2.1's are in
`runs/H1_register_gates.rst`, section 3, and the two candidates side by
side in `runs/H12_balance_edits.rst`, section 4. Timing at ss and ff,
power and the IR drop rest on the SRAMs' typical-only Liberty with a 10%
derate, so they are estimates.

| Target (specification) | Limit | Release 2.0 (S13) | Release 2.1 (S15) | 2.2 candidate 2 (S19) | 2.2 candidate 3 (S23) | State |
|---|---|---|---|---|---|---|
| Read hit latency | 5 cycles | 4 cycles | 4 cycles | 4 cycles | 4 cycles | met |
| Posted write acceptance | 1 cycle | 1 cycle | 1 cycle | 1 cycle | 1 cycle | met |
| Line fill stream | 8 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles | met |
| Read hits and writes per kilocycle | one of each per cycle | 750 and 1,000 at the workload's load | the same | the same | the same | recorded |
| `CTRL.CACHE_INV` during a fill | no stale line after `PREADY` | passes | passes | passes | passes | met |
| Power at the workload (`power_mw`) | 120 mW from release 2.2 (150 mW for 2.0 and 2.1) | 142.2 mW | 142.7 mW | 107.3 mW | 106.1 mW (S20 108.4 mW) | 2.0 and 2.1 met the 150 mW goal; the 2.2 candidates meet 120 mW (S17 106.3 mW) |
| Die area (locked limit) | 4,400,000 um2 | 4,370,748 um2 (2416.38 x 1808.80 um) | the same | the same | the same | met |
| Outline and pins | release 1.2's | equal (`make lef-compare`) | equal | equal | equal | met |
| Starting utilization | 55% | 56.1%; 58.4% placed | 56.1%; 58.6% placed | 56.5%; 61.1% placed | 56.8%; 61.2% placed (S20 63.8%) | met; the placed rows are within the 62% placement density (floorplan check; S20 missed it) |
| Cells | 130,000 ceiling | 64,764 synthesized, 62,818 placed | 64,764 synthesized, 63,367 placed | 64,919 synthesized, 65,099 placed | 65,212 synthesized, 65,328 placed | met |
| Setup, func, ss / tt / ff | 0 ns | +0.171 / +2.152 / +2.562 ns | +0.050 / +2.068 / +2.509 ns | **-0.044** / +2.055 / +2.491 ns | +0.185 / +1.935 / +2.411 ns (S20 **-0.375** at ss) | met by 2.0, 2.1 and candidate 3 (S23); S19 and S20 missed at ss |
| Hold, func, ss / tt / ff | 0 ns | +0.664 / +0.313 / +0.175 ns | +0.603 / +0.305 / +0.171 ns | +0.567 / +0.284 / +0.164 ns | +0.570 / +0.314 / +0.182 ns | met |
| Setup and hold, shift | 0 ns | setup +1.321 ns (ss), hold +0.180 ns (ff) | setup +1.341 ns (ss), hold +0.179 ns (ff) | setup +1.186 ns (ss), hold +0.164 ns (ff) | setup +1.345 ns (ss), hold +0.182 ns (ff) | met |
| Clock-pin slew, typical | 150 ps | 147.3 ps | 146.1 ps | **155.6 ps** | 137.4 ps (S20 **159.2 ps**) | met by 2.0, 2.1 and candidate 3 (S23); S19 and S20 missed |
| Clock-path slew, every clock-network pin | 1.0 ns (SDC) | 0.666 ns (ss), 0.274 ns (ff) | 0.687 ns (ss), 0.286 ns (ff) | **1.034 ns** (ss; sign-off 1.037 ns), 0.405 ns (ff) | 0.822 ns (ss), 0.352 ns (ff) | met by 2.0, 2.1 and candidate 3; S19 missed at ss |
| clk_mem insertion, latest late arrival with the 5% derate | 4.0 ns | 3.588 ns (ss), 1.270 ns (ff); 3.768 ns as 2.0 counted it | 3.584 ns (ss), 1.334 ns (ff) | **4.355 ns** (ss), 1.497 ns (ff) | **4.030 ns** (ss), 1.465 ns (ff) (S20 4.029 ns) | met by 2.0 and 2.1; missed by S19, S20 and candidate 3 at ss (S17 4.080 ns, S21 4.189 ns) |
| clk_mem skew with on-chip variation | 0.6 ns | 0.743 ns (ss), 0.277 ns (ff) | 0.554 ns (ss), 0.270 ns (ff) | **1.018 ns** (ss), 0.344 ns (ff) | **0.656 ns** (ss), 0.308 ns (ff) (S20 0.789 ns) | met in 2.1; missed in 2.0, S19, S20 and candidate 3 (S17 0.738 ns) |
| clk_mem spread of the late arrivals (the skew count up to 2.0) | none from 2.1 | 0.499 ns (ss), 0.194 ns (ff) | 0.290 ns (ss), 0.179 ns (ff) | 0.744 ns (ss), 0.259 ns (ff) | 0.381 ns (ss), 0.208 ns (ff) | recorded |
| rck_ram and rck_flash skew with on-chip variation | 0.5 ns | 0.102 and 0.175 ns (ss) | 0.101 and 0.177 ns (ss), 0.049 and 0.078 ns (ff) | 0.101 and 0.193 ns (ss), 0.049 and 0.074 ns (ff) | 0.161 and 0.087 ns (ss), 0.076 and 0.044 ns (ff) | met |
| Flops behind a regional gate | 90% | 97.4% | 97.4% | 97.4%; 82.8% behind a register-level gate | 97.4%; 82.8% behind a register-level gate | met |
| One gate at each tap; gate enables at both corners | no exception | all met, port gates +0.945 ns setup, +0.556 ns hold | all met, port gates +0.873 ns setup, +0.487 ns hold | one at each tap; clock report: regional +0.124 ns, port gates +0.624 ns, register-level +2.111 ns setup (ss), hold +0.446 ns (ff); sign-off: **-0.044 ns** into the ports gate | one at each tap; clock report: regional +0.484 ns, port gates +0.767 ns, register-level +1.902 ns setup (ss), hold +0.483 ns (ff); sign-off: all met (S20: **-0.375 ns** into a bank 1 port gate) | met by 2.0, 2.1 and candidate 3 (S23); S19 and S20 missed a gate enable's setup |
| Routing on met1 to met5 | no overflow, no DRC | no overflow, 0 router violations, 0 deck markers | the same | the same | no overflow, 0 router violations, 0 deck markers | met |
| Antenna | none | none | none | none | none | met |
| Static IR per rail | 2% | 0.11% (1.9 mV) | 0.11% (1.9 mV) | 0.14% (2.6 mV) | 0.12% (2.1 mV) | met |
| Mutants caught | sign-off's bar | 93.3% (control 100%), 2 survive | the same | the same | 90.0% (control 100%), 3 survive | met (candidate 3's survivor 28 is listed under its open points) |
| Coverage | sign-off's bar | 99.46% lines, 98.91% branches | the same | the same | 99.46% lines, 98.92% branches | met |
| Scan chains | 8, about equal | 1,211 or 1,212 flops, all flush | the same | the same | 1,212 or 1,213 flops, all flush | met |

The block's mean `clk_mem` arrival at the registers is 3.27 ns at ss and
1.17 ns at ff in release 2.1 (3.06 ns and 1.10 ns in release 2.0), 0.53 ns
and 2.63 ns before the neighbor's clock at 3.8 ns (`doc/clock_table.rst`,
generated from release 2.1's layout in run S15). The integration notes are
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
                     # bench, coverage and mutants, the gate enable and
                     # register gate checks and the tests, beside the flow at
                     # full size through routing, ECO and finishing, which
                     # stops on overflow, router DRC, unrouted nets,
                     # unconstrained endpoints, unmatched constraint names,
                     # illegal macros, unconnected supplies, antennas, metal
                     # holes it cannot close and
                     # negative slack that tb/pending does not list; then the
                     # floorplan and scan target
                     # check; sign-off's early check on the placed DEF;
                     # equivalence of the routed netlist with the RTL
    make bench       # every testbench run in both simulators
    make final views # the layout to GDS and the hand-off views (LEF, Liberty
                     # at three corners, netlist, SPEF, SDC of both modes)
    make model       # the Murphi models (outside CI)
    make signoff     # the whole sign-off run, then the scan shift test of
                     # the routed netlist, the four-state reset check, the
                     # clock tree table and checks (port gates and the
                     # skew with on-chip variation included),
                     # the floorplan check, the abstract against release
                     # 1.2's (make lef-compare), the SRAM pin slack report
                     # (make sram-timing) and the power table by group
                     # (make power-table)

`build/` is a link to a folder outside the checkout that the user makes
(`.ci/run` makes a new one for each run). From a fresh clone with an empty
`HOME` and only the system folders on the `PATH`, `.ci/run` passed in 25.9
minutes at commit `25ddba8`, beside run S15 (bench, coverage and mutants
4.0 minutes, the gate enable check 2.5 minutes, the flow to the final
layout 16.9 minutes with S15 sharing the cores, early sign-off 1.9
minutes, routed equivalence 19 seconds). With the register-level gates,
from a fresh clone of `3628e19` with an empty `HOME` and the cores to
itself, `.ci/run` passed in 60.3 minutes (bench, coverage and mutants 5.2
minutes, the gate enable and register gate checks 6.4 minutes, tests 22
seconds, the flow to the final layout 46.2 minutes, whose final DEF is the
same file as run S19's, early sign-off 1.5 minutes, the routed equivalence
in four steps 32 seconds). With the bench, gate checks and tests beside
the layout, `.ci/run` passed from a fresh clone of `e6ccc38` in 54.8
minutes (the flow to the final layout 52.3 minutes, slowed from 46.2 by
the 12.5 minutes of checks beside it, with the same final DEF; early
sign-off 1.9 minutes; routed equivalence 30 seconds). Where python3 lacks pytest or
the klayout module, it installs them into a virtual environment in the
build folder. `make signoff SIGNOFF_FLAGS=--record` also records the run's
figures in `runs/signoff.csv`. `make clock_path` lists the stages of the
path to each region's latest `clk_mem` sink, `make clock-pair` prints the
timer's own arrival reports at the clock report's worst pair, and `make
equiv-mutant24` and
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
| Clock insertion, skew with on-chip variation and spread by region, port gates included (committed, release 2.1) | `doc/clock_table.rst` | `make clock_table` (release 1.2's: `make eco1-clock-table` at `cec1e77`) |
| The same for the second release 2.2 candidate, register-level gates included (committed, run S19 at `4f0373e`) | `doc/clock/candidate_2_2_second.rst` | `make clock_table CLOCK_RUN=S19 CLOCK_TABLE=...` at `4f0373e` |
| The same for candidate 3 (committed, run S23's layout at `e56c3aa`) | `doc/clock/candidate_2_2_third.rst` | `make clock_table CLOCK_RUN=S23 CLOCK_TABLE=...` |

`make views-check` reads every view back in OpenSTA and compares it with
the block's own constraints and netlist. It passed on the views of
releases 1.1, 2.0 and 2.1, and was not run on those of release 1.2.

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
