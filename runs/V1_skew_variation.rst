.. ============================================================================
.. V1_skew_variation.rst    clk_mem skew with on-chip variation: release 2.1
.. ============================================================================

=================================================
clk_mem skew with on-chip variation (release 2.1)
=================================================

From release 2.1 the skew limits of the specification (section 7.3) are
counted with on-chip variation, as the insertion limit is. This record
gives the figure on release 2.0's layout (run S13) and then each layout
run of the work that followed.

The work took three approaches to the ECO's clock balance, each for the
reason given in its section. The first lifts the early sinks in two
rounds, in steps fine enough for a leaf (run V1, stopped by a change of
the script under it, and run V2, which completed it at 0.523 ns). The
second counts an allowance for the wire of each new cell (run V3,
0.552 ns). The third swaps the cells that overshot once routed (run V4,
stopped when its swap found nothing to do). The release flow is the
first approach with faster trials and the third's swap (runs S14 and
S15, 0.554 ns); S14 failed sign-off on an antenna, and S15 is the
release.

0 The figure on release 2.0 (run S13)
=====================================

The clock report (``make clock_report``, ``flow/clock_report.tcl`` and
``flow/clock_report.py``) times the extracted final layout at
ss_100C_1v60 and ff_n40C_1v95, each in a session of its own, with the
SDC's derates in force: 5% added to every cell and net delay for the late
arrival and 5% taken off for the early one, as sign-off times them. It
writes the early and late arrival of every clock pin and of every output
pin on the clock paths, with the output pin above each, and takes, over
every pair of ``clk_mem`` clock pins (registers and SRAM clock pins, in
``func``), the late arrival at one less the early arrival at the other
less the late less early arrival at their last common pin. ``rck_ram`` and
``rck_flash`` are counted the same way. The report fails where a
``clk_mem`` figure is over 0.6 ns or an rck figure over 0.5 ns at either
corner.

Measured on S13's final database (the clean build of commit
``1251695``, sign-off SPEF of each corner), with the report of this
commit:

================================== ============ ============ =====
Quantity                           ss_100C_1v60 ff_n40C_1v95 Limit
================================== ============ ============ =====
clk_mem skew with variation        0.743 ns     0.277 ns     0.6
clk_mem spread of late arrivals    0.499 ns     0.194 ns     none
rck_ram skew with variation        0.102 ns     0.049 ns     0.5
rck_flash skew with variation      0.175 ns     0.078 ns     0.5
clk_mem insertion (latest late)    3.588 ns     1.270 ns     4.0
================================== ============ ============ =====

The worst pair at ss is the late arrival at
``u_cache.s2_addr_q[23]`` (cache region, 3.588 ns) against the early
arrival at ``u_ram_seq.line[9]`` (ramseq, 2.795 ns). The two paths share
only the port wire and the root mux; at its output
``u_clocks.u_mux_mem.u_cell/X`` the late and early arrivals differ by
0.050 ns, so the figure is 3.588 - 2.795 - 0.050 = 0.743 ns. At ff the
pair is the same cache register against the bank 0 SRAM pin
``u_bank0.u_way1_hi.u_macro/clk0`` (0.277 ns).

By pair of regions at ss, with the late side in the row's region and the
early side in the column's (ns):

========= ===== ===== ===== ===== ===== ====== ======== =====
Late      ports cache bank0 bank1 wbuf  ramseq flashseq free
========= ===== ===== ===== ===== ===== ====== ======== =====
ports     0.436 0.553 0.548 0.546 0.549 0.560  0.496    0.552
cache     0.728 0.627 0.731 0.729 0.732 0.743  0.679    0.735
bank0     0.424 0.432 0.294 0.425 0.428 0.439  0.375    0.431
bank1     0.462 0.469 0.465 0.319 0.465 0.477  0.412    0.468
wbuf      0.504 0.512 0.507 0.505 0.414 0.519  0.455    0.511
ramseq    0.423 0.431 0.426 0.424 0.427 0.250  0.374    0.430
flashseq  0.486 0.494 0.490 0.487 0.490 0.502  0.261    0.493
free      0.442 0.449 0.445 0.443 0.445 0.457  0.392    0.420
========= ===== ===== ===== ===== ===== ====== ======== =====

Every figure over the limit has the cache region on the late side, and
every one of them through a single group of cache registers at 3.57 to
3.59 ns (the stage-two address, the fill and invalidation state), 0.18 ns
after the next latest sinks of any region. Without that group the worst
pair would be a ports register against the same ramseq register,
0.560 ns. Pairs within one region share the path down to its gate and
come out lower (the diagonal).

Insertion. The arrivals in the clock report's files already carry the
SDC's 5% late derate: at the latest register the timer reads 3.4174 ns
with the derates set to 1.0 and 3.5883 ns with the SDC's, 1.05 times as
much. The clock report of releases 1.2 and 2.0 multiplied that late
arrival by 1.05 once more, so its insertion (3.768 ns for S13, 3.876 ns
for S11) carried 10.25% over the nominal delay, and its former "skew with
variation" (1.050 ns for S13) applied both derates twice. From this
commit the insertion is the latest late arrival as timed, 3.588 ns for
S13, against the same 4.0 ns limit.

The timer's own reports. ``make clock-pair`` reads the worst pair of each
corner from the clock report, loads the layout at that corner with the
SDC and the sign-off SPEF, and prints ``report_arrival`` at the late pin,
the early pin and the common pin. On S13 at ss::

    report_arrival u_cache.s2_addr_q[23]$_DFFE_PP0P_/CLK
    (clk_mem ^) r 3.2465:3.5883 f ---:---
    report_arrival u_ram_seq.line[9]$_DFFE_PP0P_/CLK
    (clk_mem ^) r 2.7949:3.0891 f ---:---
    report_arrival u_clocks.u_mux_mem.u_cell/X
    (clk_mem ^) r 0.4785:0.5288 f ---:---
    CLOCK-PAIR slow: 3.5883 late less 2.7949 early less (0.5288 less 0.4785) at the common pin = 0.7431 ns; clock report 0.743 ns
    CLOCK-PAIR slow agrees
    CLOCK-PAIR fast: 1.2702 late less 0.9739 early less (0.2010 less 0.1819) at the common pin = 0.2772 ns; clock report 0.277 ns
    CLOCK-PAIR fast agrees

Checks seen to fail on bad inputs:

- The clock report on S13's own layout fails on the skew with variation at
  ss (0.743 ns), the only miss among its checks.
- ``tests/test_clock_report.py`` runs the report on the measured case in
  ``tests/cases/clock_report`` with one ramseq register's early arrival
  moved 0.6 ns earlier (fails at 0.670 ns; the pair within ramseq, which
  shares the leaf, gives 0.500 ns), with an ``rck_ram`` register moved
  0.5 ns earlier (fails at 0.520 ns), with a tree that has lost a leaf
  buffer (fails: four output pins and two registers hang from no clock
  port) and without the fast corner's tree (fails: no measurement).
- ``make clock-pair`` given a report whose ss figure was edited to
  0.700 ns stops with "the timer gives 0.7431 ns, the clock report
  0.700 ns".

The figure stands in ``tb/pending`` as ``clk_mem_skew_variation`` until a
layout meets it.

1 Run V1: mids held to 400 um, window 0.20 ns
=============================================

V1 (commit ``9f0459a``) is release 2.0's flow with the two levers of the
plan (specification 13.5): mid groups cut at their widest gap until their
loads span at most 400 um, and the ECO clock balance with a 0.20 ns
window and a 0.10 ns aim in the first two func rounds. It ran from
synthesis on release 2.0's floorplan.

The span rule did what it was meant to: the tree stage predicted the
latest sink at 3.468 ns at ss (3.55 ns planned in S13's tree stage), and
on the routed wires before the balance the latest sink came to 3.502 ns,
against 3.588 ns in S13. The 3.59 ns group of S13 is gone. The late side
is now a set of cache leaves below three mids near the gate
(``cache_mid1_11``, ``_13`` and ``_14``, about 400 sinks at 3.42 to
3.50 ns), with a gap to the bulk of the sinks at 3.10 to 3.35 ns.
Measured with the clock report on that state (the ECO's own extraction of
the routed database), the figure before any balance was 0.824 ns at ss::

    slow: clk_mem skew with on-chip variation 0.824 ns <= 0.6 ns
          late 3.5018 ns at u_cache.s2_addr_q[23]$_DFFE_PP0P_/CLK (cache)
          early 2.6281 ns at u_wbuf.u_data_lo.u_macro/clk0 (wbuf)

The first func round's balance delayed 97 subtrees with 51 cells and then
tried 1,228 single pins below the 3.302 ns floor, one after the other,
for 25 minutes. 1,207 of them stayed: every clock buffer in front of a
single register pin added 0.215 ns or more, which would have carried the
pin past the latest sink less half the aim. Most of those pins sit at
3.24 to 3.30 ns on full leaves whose own latest sink leaves less than
0.2 ns of room.

V1 stopped in its second func round: the balance script was changed in
the checkout while the run was reading it, and the new script asked for a
setting that the running flow did not have. Nothing of V1 was routed
after its first round, so it has no final layout and no sign-off figure.
From V2 on, layout runs use a checkout of their own commit.

The changed balance (commit ``3b652da``) was first tried on V1's routed
wires before the balance, in a scratch session without routing: it delays
a subtree that has any sink before the window as long as its own latest
sink stays within the aim, and takes a smaller clock buffer in place of a
tree buffer (``clkbuf_8``, ``_4`` or ``_2``, each held to the 0.22 ns sink
slew) where a delay cell's 0.2 ns step is too large. It delayed 96
subtrees with 63 cells and 44 smaller buffers in 14 minutes, and left the
sinks at 3.236 to 3.465 ns (a spread of 0.228 ns, about 0.49 ns with
variation). The latest sink came down too, because the smaller leaves
lighten the mids that also drive the latest ones. 923 single pins were
still before the floor, at 3.24 to 3.30 ns, and none could take a cell.

2 Run V2: the balance in smaller steps
======================================

V2 (commit ``3b652da``) is V1 with the changed balance, run from synthesis
in a checkout of its own. Its layout up to the ECO is V1's cell for cell
(the same 2.905 to 3.502 ns before the balance).

=================================== ================= =================
Balance                             Round 1           Round 2
=================================== ================= =================
sinks before the balance (ns, ss)   2.905 to 3.502    3.258 to 3.585
subtrees delayed                    96                70
delay cells                         63                47
smaller buffers in place            44                24
single pins given a cell            0 (923 stay)      4 (2,467 stay)
changed cells, touched nets         1,211, 2,024      441, 768
=================================== ================= =================

The first round's trial left 3.236 to 3.465 ns, but once its cells were
routed the latest sink stood at 3.585 ns, 0.08 ns above the latest sink
before the balance. The second round then aimed at 3.485 ns and lifted
another 70 subtrees. The ECO took 28.5 minutes and stopped after the
second round, with setup and hold met at both corners.

The clock report on V2's final layout (sign-off SPEF) passed every check::

    pass  slow: clk_mem skew with on-chip variation 0.523 ns <= 0.6 ns
          late 3.5853 ns at u_flash_fifo.underflow$_DFFE_PP0P_/CLK (free)
          early 3.0127 ns at u_port_s.cap_match_q[0]$_DFFE_PP_/CLK (free)
          common pin u_clocks.u_mux_mem.u_cell/X, late less early there 0.0500 ns
    pass  fast: clk_mem skew with on-chip variation 0.242 ns <= 0.6 ns

The late arrivals spread by 0.256 ns at ss (3.33 to 3.585 ns) and
0.150 ns at ff. Every one of the latest sinks (3.55 to 3.585 ns) lies
below a cell that the balance put in. The latest are the two
single-register leaves of the south free tap: the first round delayed
them from 3.287 to 3.427 ns in its trial, and routed they came to
3.585 ns, 0.16 ns later. The next are a ports leaf that the second round
aimed at 3.527 ns (3.567 ns routed) and leaves of the free, cache,
flashseq and write-buffer regions. ``make clock-pair``
agreed with the timer at both corners (0.5226 and 0.2418 ns).
``signoff run --only slack,electrical,clocks`` on V2 passed: setup
+0.096 ns at ss (S13 +0.171 ns), hold +0.172 ns at ff, shift setup
+1.340 ns and hold +0.179 ns, clock-pin slew 146.1 ps at tt. The SRAM
pin slack report found its 24 port gates, with the bank 0 lookup address
at +0.295 ns (S13 +0.17 ns).

V2 meets the limit with 0.077 ns to spare, against the 0.14 ns that the
plan kept for the routing of the balance. The overshoot of the routed
cells is the cause: a trial cell has no wire, and routed cells came out
0.04 to 0.16 ns later than their trial.

3 Run V3: a wire allowance on each cell
=======================================

V3 (commit ``7da28a7``) counts each inserted cell's gain 0.08 ns larger
when it is taken, and in the second round swaps a first-round cell whose
routed subtree went past the latest sink before the balance (3.502 ns)
for the cell that brings it closest below.

The allowance held the latest sink: after the first round's routing the
sinks stood at 3.169 to 3.472 ns, and nothing needed a swap. But the
first round took fewer cells (30 delay cells and 78 smaller buffers, 2,929
sinks left before the floor), and with the allowance the second round
found room for only 3 subtrees, leaving 1,182 sinks before 3.272 ns. The
clock report on the final layout passed every check, with

    pass  slow: clk_mem skew with on-chip variation 0.552 ns <= 0.6 ns
          late 3.4771 ns at u_cache.s2_addr_q[23]$_DFFE_PP0P_/CLK (cache)
          early 2.8745 ns at u_bank0.u_way1_hi.u_macro/clk0 (bank0)

a spread of 0.300 ns at ss and 0.170 ns at ff, insertion 3.477 ns, setup
+0.186 ns at ss and hold +0.180 ns at ff in the flow's own timing. The
ECO took 19.0 minutes. V3 is worse than V2 by 0.03 ns: the allowance
keeps the late side but gives up more on the early side than it saves.

4 Run V4: swapping the cells that overshot
==========================================

V4 (commit ``940bedb``) lifted in two rounds without an allowance, as V2
did, and in its second and third rounds swapped cells of an earlier round
whose routed subtree went past the latest sink before the balance; its
trials skip a cell whose smallest gain so far exceeds the room, which took
the first round's balance from 14 to 5 minutes. Its first round matched
V2's within a few cells (92 subtrees, 66 delay cells and 37 smaller
buffers; 3.258 to 3.583 ns once routed), but the second round swapped no
cell. V4 was stopped there. A scratch session on V2's final layout showed
the two causes. The swap was held to the tree stage's 0.22 ns sink slew,
which a sink that was already over it can never meet; and the cell in
front of the latest subtree (the south free tap's single-register leaf) is
a ``clkbuf_1``, the fastest of every candidate there (3.585 ns, against
3.638 to 4.270 ns for the others), so its overshoot lies in the routed
wire and no swap can take it back. Removing such cells would return their
subtrees to before the window, for about 0.01 ns on the figure.

The release flow therefore keeps V2's two lifting rounds, with the faster
trials and the swap of the second round (its slew rule now allows a sink
its own slew). The release run S14 is its first full layout.

5 Run S14: the release flow, and an antenna
===========================================

S14 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=S14`` from a clean
checkout of ``c48a9ac`` with an empty build folder (45.1 minutes). Its
ECO took 13.0 minutes (V2's 28.5). The balance went as in V4 in its first
round; in the second the swap found no cell that it could bring below the
first latest sink (the only cells past it drive the south free tap's
single-register leaves, whose overshoot lies in the routed wire), and the
faster trials lifted 44 subtrees where V2 lifted 70.

The clock report passed every check, with the skew with variation at
0.554 ns at ss (a cache register at 3.584 ns against a ports register
at 2.981 ns early) and 0.270 ns at ff, 0.03 ns worse than V2: the trials
that the smallest gain so far rules out include some that V2 took.

Sign-off failed on one item::

    FAIL  antenna      0 of 1 items passed, 135 s
            fail nets: 1 nets break an antenna rule: net4091 on met4 at u_wbuf.u_data_lo.u_macro/din0[8] (ratio 1970.80, at most 400.00)
    SIGNOFF FAIL sunchales_xip (not signed off): 27 passed; failed: antenna; not applicable: lock, frozen, rebuilt, levels, faults, record

The antenna stage had found two SRAM input pins over the limit on the ECO
result (``din0[8]`` at a met4 side ratio of 491) and given each two
diodes. The route to the diodes took the net through a 72 um met4
segment, and the ratio at the pin rose to 1,971; the stage did not check
again. It now does: a pin still listed after the diodes gets a buffer of
its own beside it, and a third check must find none (commit
``25ddba8``). On S14's ECO database the three checks gave 2, 1 and 0
antenna nets, with no router or wiring fault. The lock check was not
applicable because the clone stood outside the folder where the locked
limits are found; the release run was cloned where it applies.

6 Run S15: release 2.1
======================

S15 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=S15`` from a clean
checkout of ``25ddba8`` with an empty build folder (45.9 minutes). Its
layout is S14's up to the antenna stage, which found two pins, gave them
diodes, found ``din0[8]`` again and gave it a buffer, and then found none.
The run ended::

    SIGNOFF PASS sunchales_xip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: every step passed

The figures against release 2.0 (run S13) are listed below.

================================================ ========================== ==========================
Figure                                           2.0 (S13)                  2.1 (S15)
================================================ ========================== ==========================
clk_mem skew with on-chip variation, ss / ff     0.743 / 0.277 ns           0.554 / 0.270 ns
clk_mem spread of the late arrivals, ss / ff     0.499 / 0.194 ns           0.290 / 0.179 ns
clk_mem insertion (late, derate once), ss / ff   3.588 / 1.270 ns           3.584 / 1.334 ns
rck_ram / rck_flash skew with variation, ss      0.102 / 0.175 ns           0.101 / 0.177 ns
mean clk_mem arrival, ss / ff                    3.06 / 1.10 ns             3.27 / 1.17 ns
setup func ss / tt / ff (ns)                     +0.171 / +2.152 / +2.562   +0.050 / +2.068 / +2.509
hold func ss / tt / ff (ns)                      +0.664 / +0.313 / +0.175   +0.603 / +0.305 / +0.171
shift setup ss / hold ff                         +1.321 / +0.180 ns         +1.341 / +0.179 ns
clock-pin slew at tt                             147.3 ps                   146.1 ps
clock-network slew ss / ff                       0.666 / 0.274 ns           0.687 / 0.286 ns
port gate enables, setup ss / hold ff            +0.945 / +0.556 ns         +0.873 / +0.487 ns
bank 0 lookup address into port 1, setup ss      +0.17 ns                   +0.098 ns
gated flops, one regional gate per tap           97.4%, yes                 97.4%, yes
overflow, router and deck violations             0, 0, 0                    0, 0, 0
LVS, antenna                                     pass, pass                 pass, pass
IR drop                                          0.11%                      0.106% (1.9 mV)
power_mw                                         142.21 mW                  142.72 mW
mutants (control)                                93.3% (100%)               the same
coverage, lines / branches                       99.46 / 98.91%             the same
scan shift                                       8 chains flush             8 chains flush
four-state reset check, floorplan and scan       pass                       pass
LEF outline, 557 pins and 656 shapes             equal to 1.2               equal to 1.2
throughput (hit, accept, fill; per kcycle)       4, 1, 8; 750 and 1,000     the same
================================================ ========================== ==========================

The worst pair at ss is a cache register at 3.584 ns, below a delay cell
that the second ECO round put in front of its leaf (``cache_leaf_5``,
trial aimed at 3.483 ns at most), against a ports register at 3.294 ns
late (2.981 ns early) whose leaf had no room for a cell. ``make
clock-pair`` agreed with the timer::

    CLOCK-PAIR slow: 3.5842 late less 2.9805 early less (0.5252 less 0.4752) at the common pin = 0.5537 ns; clock report 0.554 ns
    CLOCK-PAIR fast: 1.3340 late less 1.0454 early less (0.1998 less 0.1808) at the common pin = 0.2696 ns; clock report 0.270 ns

The worst setup path at ss is now the recovery of ``rst_mem_n`` at
``u_port_i.write_held_q``, whose input budget counts from the mean
``clk_mem`` arrival; the lifted sinks raised that mean by 0.21 ns. The
clock network draws 0.49 mW more than in release 2.0, for the 114 cells
and 40 smaller buffers of the balance.

After the record commit (``42ac241``), ``signoff run --release`` on S15's
build (22.7 minutes) ended::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sunchales_xip: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (``.ci/run``) passed from a fresh clone of ``25ddba8`` with an empty
``HOME`` in 25.9 minutes beside S15, 16.9 of them in the flow.

What was not met or not done:

- The plan's 0.46 ns (specification 13.5): 0.554 ns, 0.046 ns inside the
  limit. V2 reached 0.523 ns with slower trials.
- The lookup address into port 1 of bank 0 keeps +0.098 ns against the
  plan's +0.6 ns budget (specification 19.6); sign-off's timing passes.
- The shared trunk stage (review finding Q8) was not tried.

7 Other checks of this work
===========================

- ``make views-check`` had not been run on the views of releases 1.2 and
  2.0. On release 2.0's views (run S13's build) it passed every check in
  7.0 minutes: the block's SDC in both modes, each view SDC with the
  netlist and SPEF at every corner (1,094 port delays in ``func`` and
  1,092 in ``shift``, each the block's moved by its clock's mean
  arrival), and each corner's timing model within 0.1 ns of the netlist
  at all 507 ports (worst -0.039 ns at ``apb_pwdata[9]`` setup at ss). On
  release 2.1's views (run S15's build) it passed all 48 checks in
  7.3 minutes, the timing model within 0.036 ns of the netlist (worst at
  ``apb_psel`` hold at ss).
- The SRAM pin slack report's gate count (``make sram-timing``) was run
  once on a bad input: S13's final database with one port gate renamed
  out of its wrapper's pattern (``tests/cases/sram_timing/rename_gate.tcl``)
  stopped with ``SRAM-TIMING FAIL found 23 port gates, not 24``.
- The title of run record W1 now names the runs that it records (B1, W1
  to W8 and S13).
