.. ============================================================================
.. H1_register_gates.rst    Register-level clock gates: release 2.2
.. ============================================================================

=============================================
Register-level clock gates (release 2.2)
=============================================

Release 2.2 puts 163 clock gates into the RTL, one for each group of
registers that holds its value through an enable (specification, section
21). This record gives each layout run of the work, from the first tree
stage to the release. Runs H1 to H6 were judged at the tree stage and
stopped there, H7 to H9 are full flows, and S16 is the clean-checkout
``make signoff`` of the release candidate.

The three full flows differ in approach. H7 balances the sinks in the ECO
on routed wires, as release 2.1 does, with a tree of 12 loads a level
everywhere. H8 adds the same balance at the tree stage, on the placement
estimate. H9 keeps release 2.1's fanout of 8 where two levels hold and
raises it only for the write buffer, and its ECO balance no longer follows
sinks that routing took past the latest sink before the balance.

1 Tree stage (runs H1 to H6)
============================

Each run built the layout from synthesis through the tree stage and was
read from the tree stage's log and, for H2 and H6, the clock report on
the tree stage's estimated wires.

=== =================================================== ====== ====== ======= ==========
Run Change                                              Gates  Single Latest  Pins over
                                                                      (ns)    0.22 ns
=== =================================================== ====== ====== ======= ==========
H1  groups of at most 8 registers in a 50 um box        1,845  380    4.484   62
H2  groups by load (0.035 pF, 12 registers), pools      1,198  1      3.594   53
H3  H2 with the gates legalized alone                   1,198  1      4.383   2,096
H4  H2 with a split of slow gates after the tree        1,198  1      3.594   53
H5  H4 with a split after repair, gates legalized alone 1,212  1      3.594   37
H6  gates and copies put in at placement                1,180  1      3.541   23
=== =================================================== ====== ====== ======= ==========

Gates counts the gates and copies, Single the groups of one register,
Latest the tree stage's predicted latest ``clk_mem`` sink at ss, and the
last column the register clock pins over the tree stage's 0.22 ns at ss.

H1's groups held 4.1 registers on average. A gate's registers spread over
some 110 by 310 um (median), while each register's nearest neighbour of the
same gate lies 5.6 um away, so halving to a 50 um box cut most groups down
to one, two or four registers. The write buffer's 1,048 gates then needed a
third level (mid1 96, mid2 11, root 1) and the predicted latest sink was
4.484 ns. H2 groups by the load that the registers and a Steiner estimate
of their wire put on the gate, cuts at the widest gap and joins small
groups, and pools the gates of one clock, enable and test enable, which
gave 1,198 gates and two levels everywhere (write buffer mid1 62, root 6).
Its clock report on estimated wires read the enable setup at +2.274 ns at
ss and the hold at +0.445 ns at ff, and skew with variation of 0.953 ns at
ss before any balance.

H2's 53 slow pins were registers that legalization had pushed out of their
groups, up to 103 um in the full rows at the south edge. Legalizing the
gates alone with every other cell locked (H3) put gates up to 370 um from
their registers instead. H6 puts the gates and copies in at placement,
after the scan stitch, so that they are legalized and repaired with the
design, and splits at the tree stage a gate or leaf buffer whose registers
see more than 0.22 ns. The tree stage then left no slow pin (H7).

2 Full flows (runs H7 to H9)
============================

H7 routed with six rings of wire on li1 (nets of the reset buffer trees),
which the route stage's wiring check counts as faults, so the stage now
opens them with the router's own repair before its checks. Its ECO
balance found the routed sinks from 2.817 to 3.750 ns and lifted 269
subtrees with 202 cells and 81 smaller buffers. Once routed, the sinks lay
from 3.456 to 4.375 ns: cells in front of subtrees came out up to 0.6 ns
later than their trials, which time a new net without wire. The second
round then lifted the others after the new latest sink (bank 0 from 3.575
to 4.044 ns), and the run was stopped.

H8 ran the same balance at the tree stage, where a trial's nets are
estimated like the rest of the tree. It took 19 minutes, lifted 218
subtrees and put the predicted latest sink at 3.643 ns, but the routed
sinks lay from 3.280 to 4.063 ns. Its roots drove 12 mids each, with up to
0.62 ns of slew at the mid inputs, and the routed delay of these stages
came out up to 0.45 ns over the estimate. The run was stopped in its ECO.

H9 keeps a fanout of 8 in every tree that two levels under six roots can
hold, and takes 12 for the write buffer. The tree stage predicted 3.504 ns
(release 2.1's S15: 3.468 ns), and the routed sinks lay from 2.818 to
3.575 ns before the ECO. The first ECO round lifted 197 subtrees with 122
cells and 80 smaller buffers, and once routed the sinks lay from 3.326 to
3.886 ns. The second round swapped 51 cells without moving the latest
sink, and no longer followed it. The ECO then stopped on setup at ss:

::

    setup/func/ss_100C_1v60      -0.810 ns fails
    u_ram_fifo.storage[7][13] (rck_ram) -> u_cache.fill_data_q[0][125]/D
    5.374 ns against the 5.000 ns bound of the strobe-to-clk_mem crossing

The fill line's 128 registers hung on one gated net through global
placement, which pulled them together and away from the FIFO that feeds
them, and the path took eight repair buffers. The clock report on the
ECO's database read:

=========================================== ========= ========= =====
Figure                                      ss        ff        Limit
=========================================== ========= ========= =====
clk_mem insertion, latest late (ns)         3.891     1.371     4.0
clk_mem skew with on-chip variation (ns)    0.841     0.316     0.6
clk_mem spread of the late arrivals (ns)    0.576     0.226     none
rck_ram skew with variation (ns)            0.118     0.060     0.5
rck_flash skew with variation (ns)          0.176     0.079     0.5
=========================================== ========= ========= =====

The worst pair at ss was ``u_flash_seq.flash_dq_out[7]`` at 3.891 ns late,
below delay cells in front of the flashseq regional gate, against
``u_regs.base_q[19][12]`` at 2.999 ns early, behind a region gate copy
that no round lifted.

H10 took the registers of every gate off its gated net for global
placement and grouped them afterwards. Its groups came out spread: 1,013
of 1,190 gates drove their registers over 0.22 ns, and the tree stage's
split made 2,657 gates. The release flow therefore takes off only the
registers of gates with more than 64 (the two fill lines and the drain
staging), and H10 with that rule split 66 gates, to 1,312.

3 Release flow (runs S16 and S17)
=================================

Run S16, a clean-checkout ``make signoff`` of H9's flow, was stopped at
synthesis once H9 had shown the fill-line path. The release flow keeps H9's
tree and ECO and takes the registers of the three largest gates off their
gated nets for global placement (section 2). Run S17 is ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_RUN=S17`` from a clean clone of commit
``0faa01a`` with an empty build folder (71 minutes: tree stage 2.5, ECO
34.9, sign-off about 23). Its last lines were:

::

    SIGNOFF FAIL sunchales_xip (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: failed: signoff clock_report

The tree stage split 66 gates to 1,316 gates and copies and predicted
3.743 ns. The routed sinks lay from 3.013 to 3.884 ns before the ECO, and
from 3.616 to 3.976 ns after its first round, once routed. The second
round swapped 87 cells (3.562 to 4.015 ns) and no longer followed the sinks
past 3.884 ns. H11 ran the same ECO on S17's routed layout with release
2.1's window of 0.20 ns and aim of 0.10 ns, and read 4.408 ns of insertion
and 1.060 ns of skew with variation at ss, so the tighter window of 0.15 and
0.07 ns is kept.

Sign-off's ``rtl`` check could not read the RTL: its reader keeps the
arrays ``u_wbuf.entry_line_q``, ``u_wbuf.entry_mask_q`` and
``u_cache.fill_data_q`` as memories (``$mem_v2``), since each element is now
written on a clock of its own gate, and no library holds such a cell. The
same cell kept the mutant run from trying its survivors for outputs that
nothing reads. Registers declared inside each generate block, with the
arrays as wires, would avoid it; that change has not been made or run.

Release 2.1 (run S15) and the release 2.2 candidate (run S17) are compared
below. Timing is sign-off's, with its extraction at each corner, and the
clock figures are the clock report's on the sign-off SPEF.

=========================================== =============== =============== ========
Figure                                      2.1 (S15)       2.2 cand. (S17) Limit
=========================================== =============== =============== ========
``power_mw`` at the workload (mW)           142.72          106.29          120
register clock pins (mW)                    38.91           7.29            none
clock network (mW), gates included          25.56           20.41           none
register-level gates and copies (mW)        none            3.61            none
setup, func, ss / tt / ff (ns)              +0.050 / +2.068 +0.089 / +1.860 0
                                            / +2.509        / +2.374
hold, func, ss / tt / ff (ns)               +0.603 / +0.305 +0.647 / +0.320 0
                                            / +0.171        / +0.183
shift setup at ss, hold at ff (ns)          +1.341, +0.179  +1.348, +0.183  0
clk_mem insertion, ss / ff (ns)             3.584 / 1.334   4.080 / 1.447   4.0
clk_mem skew with variation, ss / ff (ns)   0.554 / 0.270   0.738 / 0.294   0.6
clk_mem spread of late arrivals, ss (ns)    0.290           0.443           none
rck_ram / rck_flash with variation, ss (ns) 0.101 / 0.177   0.095 / 0.178   0.5
mean clk_mem arrival, ss / ff (ns)          3.27 / 1.17     3.62 / 1.27     none
register-level enable setup ss, hold ff     none            +1.798, +0.563  0
port gate enable setup ss, hold ff (ns)     +0.873, +0.487  +0.323, +0.715  0
clock-pin slew at tt (ps)                   146.1           146.5           150
clock-network slew, ss / ff (ns)            0.687 / 0.286   0.809 / 0.350   1.0
gates and copies, gated share of clk_mem    none            1,316, 82.8%    none
flops behind a regional gate                97.4%           97.4%           90%
IR drop                                     0.106%          0.106%          2%
mutants, all / control                      93.3% / 100%    86.7% / 95%     85 / 70
cells, synthesized / placed                 64,764 / 63,367 64,919 / 64,825 130,000
=========================================== =============== =============== ========

Every other check of sign-off passed on S17 (lock, design, size, grid,
structure, bench, macros, placement, antenna, crossings, parasitics,
electrical, slack, corners, equivalence with the synthesized netlist,
coverage, clocks, constraints, exceptions, SDC, routing, mutants, power, IR,
gate-level simulation, LVS, DRC and the goals), and so did every project
check of ``make signoff`` but the clock report: the scan shift of the
routed netlist (8 chains flush), the four-state reset check, the gating
proof against release 2.1 (``make equiv-gating``), the floorplan and scan
targets, the abstract's outline and 557 pins against release 1.2's, the
SRAM pin slack report and the power table. The clock report passed every
register-level and port gate enable at both corners, the gate counts
(1,316 in the walk and in the database) and the slews, and missed the
insertion and the skew with variation at ss.

The picture ``H1_layout_S17.png`` is S17's final layout, and its power tables
stand in ``doc/power/candidate_2_2/`` as ``make signoff`` generated them.

The setup margin of release 2.1 (+0.050 ns) is kept (+0.089 ns); the skew
margin (0.046 ns below 0.6 ns) is not: the candidate is 0.138 ns over the
limit. Both misses stand in ``tb/pending``. Release 2.2 is not declared,
and release 2.1 stays the signed-off release.

Two mutants that the new draw brought in survive (1, a port select of a
write-buffer SRAM held, and 15, an arbiter order term), beside 22 and 25
of release 2.1; the all-mutant figure is at its bar (26 of 30). No better
test was written for 1 and 15 in this work. The gate enable mutant 104
(a valid gate opened on every fill) survives sign-off's bench, which
cannot see power, and fails the register gate check
(``tests/cases/register_gates/mutant104_wider_enable.patch``).

The routed equivalence (``make equiv-routed``, the last step of CI) gave
no answer on S17's final netlist within its 900 s: in its replace mode, and
with ``rst_mem_n`` and ``rst_apb_n`` named as resets in the replace and reset
modes, no relation was found for some 4,000 registers of the RTL. With
registers paired one to one, 1,178 registers had no partner beside the gate
copies. The check fails, and CI with it.

The ECO took 34.9 minutes in S17 against 12.7 in S15, so CI, which builds
the layout through the ECO, runs about an hour rather than the 30 minutes
that it aims at.
