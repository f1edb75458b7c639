.. ============================================================================
.. H12_balance_edits.rst    Release 2.2: RTL registers and the ECO balance
.. ============================================================================

====================================================
Release 2.2: RTL registers and the ECO clock balance
====================================================

The first release 2.2 candidate (run S17, ``runs/H1_register_gates.rst``)
failed sign-off's RTL register check and missed the ``clk_mem`` insertion
and the skew with on-chip variation at ss. This record gives the runs that
followed: H12 measured the ECO balance's trials against the routed result
on S17's layout, H13 and H14 built the layout from the changed RTL, H15 and
H16 tried the new balance, and S18 is the clean-checkout ``make signoff``
of the second candidate.

1 RTL registers (runs H13 and H14)
==================================

Each element of the write buffer's entry arrays (line and mask) and of the
cache's fill lines was written on the clock of its own gate, and a plain
read of the RTL keeps such an array as a memory cell (``$mem_v2``), which no
library holds. Commit ``cfe836f`` declares the registers inside each
generate block (``u_wbuf.g_entry[i].line_q``, ``mask_q``,
``u_cache.g_fill[d].data_q``) and keeps the arrays as wires that read them.
The bench and the register gate runs pass, the gating proof against release
2.1 passes register by register under the new names (``make
equiv-gating``, 18 s), and sign-off's mutant run, which the memory cells had
kept from trying some mutants, killed 28 of 30 (93.3%, survivors the two of
release 2.1) and every control mutant. ``tests/test_rtl_memories.py``
reads the RTL and fails on any memory cell; it reports the three arrays of
commit ``0faa01a`` and a small module written on four gated clocks.

H13 built the changed RTL with release 2.2's first flow (synthesis 64,931
cells). Timing-driven placement put the entries' mask registers south, at
a median of y = 500 um against 745 um in S17, beside the cache and the
mouth of bank 0's south channel, and global routing stopped with 32 gcells
over (19 of them at that mouth, the rest in the cache's rows), with 9% more
demand than S17. H14 made the first global placement routability-driven
(commit ``b837727``): global routing then left no gcell over (569,220 of
1,216,349 tracks), detailed routing no marker, and the tree stage
predicted 3.692 ns.

2 What the balance's trials miss (run H12)
==========================================

H12 replayed S17's first ECO round on S17's routed layout: the balance as
S17 ran it, then legalization, incremental global and detailed routing and
extraction, with no timing repair, and each ``clk_mem`` sink's late
arrival at ss read before the balance, after its trials and once routed.

==================================== ============= ============= =============
Sinks                                Before        Trials        Routed
==================================== ============= ============= =============
all 9,068, earliest to latest (ns)   3.013 - 3.884 3.626 - 3.849 3.629 - 4.036
all, mean (ns)                       3.421         3.737         3.790
==================================== ============= ============= =============

Routing put the sinks 0.052 ns after their trials on the mean (5% of them
0.116 ns or more, the most 0.203 ns). The 54 sinks that no edit had lifted
came out 0.05 to 0.11 ns later too. A cell put in front of a gate or a tree
buffer changes the net that drives it, and so does a smaller buffer in
place of a tree buffer (96 in this round): the router lays each changed
net anew, among the signal wires, and a root or mid net so laid came out
later for every sink below it, moved or not. The trials themselves keep
the extracted wires of the nets they change (a delay cell in front of a
write-buffer gate copy moved its eleven neighbours by 0.004 ns).

3 Balance after the gates (runs H14 to H16)
===========================================

From commit ``ddf2987`` the balance puts a cell only where it changes no
net of the tree above: in front of a cell whose input net drives it alone
(the regional gates and the free taps, whose heads drive them alone), or
after a gate or leaf buffer whose output drives sinks only, where the first
new cell (a clock buffer of drive 4 to 16) takes over the sinks and
further cells go between the gate and it. Tree buffers are no longer
resized. A later round's swap adds to each trial what routing added to the
same cell's trial in its round.

H14 ran that balance on its own layout. The sinks lay from 2.782 to
3.872 ns before it, and the walk delayed 1,305 subtrees with 1,962 cells in
55 minutes, each trial retiming the design. H15 times a trial after an
output once for each shape of loads (the cell, the number of loads and
their cells): 346 trials for 1,292 subtrees and 1,934 cells in about five
minutes. Both rounds stopped after routing: the router left 31 and 20
markers, shorts among them, and the extraction refused the layout. The ECO
round now runs the router up to three more times while markers are left.
H16 repeated H15 with that rule and was stopped once run S18, a clean
clone of the same commit (``ddf2987``), had reached the same stage.

After the walk, 1,805 (H14) and 1,930 (H15) sinks stayed before the
window in the trials: their gate or leaf took a first cell whose gain left
less room than the smallest cell in front of it adds.

S18 built the layout from a clean clone of ``ddf2987`` (``make signoff``)
and ran the same first round as H15. The router left 111 markers after its
first pass and 88 after 25 minutes of the second, all shorts and spacing
faults at the mouth of bank 0's south channel, around (676 to 704, 434 to
477) um, which it reported as "more nets than tracks": the place where run
H13's global routing had overflowed. The run was stopped there, and the
balance went back to the first candidate's script (commit ``4f0373e``).
The edits after the gates were not tried again in this work: each lifts
one gate or leaf, so the balance took some 1,900 cells where S17's took 208
cells and 96 resizes, and their wires filled the crowded mouth.

4 Second candidate (run S19)
============================

S19 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=S19`` from a clean
clone of commit ``4f0373e`` with an empty build folder: the changed RTL,
the routability-driven placement and the first candidate's ECO balance.
The layout up to the ECO is H14's. Before the balance the sinks lay from
2.782 to 3.872 ns at ss (1.089 ns apart, against 0.871 ns in S17: bank 1's
tree came out earliest). The first round delayed 400 subtrees with 308
cells and 112 smaller buffers, and once routed the sinks lay from 3.598 to
4.120 ns; the second round swapped 57 cells and read 3.429 to 4.121 ns
against the reference of 3.872 ns.

The later rounds repaired timing on the ECO's own extraction (setup at ss
+0.111 ns, hold at ff +0.172 ns at the last round); the ECO took 44.7
minutes. Its last lines were:

::

    SIGNOFF FAIL sunchales_xip (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: failed: signoff clock_report

============================================ ================ ================ ========
Figure                                       S17              S19              Limit
============================================ ================ ================ ========
``power_mw`` at the workload (mW)            106.29           107.30           120
setup, func, ss / tt / ff (ns)               +0.089 / +1.860  -0.044 / +2.055  0
                                             / +2.374         / +2.491
hold, func, ss / tt / ff (ns)                +0.647 / +0.320  +0.567 / +0.284  0
                                             / +0.183         / +0.164
clk_mem insertion, ss / ff (ns)              4.080 / 1.447    4.355 / 1.497    4.0
clk_mem skew with variation, ss / ff (ns)    0.738 / 0.294    1.018 / 0.344    0.6
clk_mem spread of late arrivals, ss (ns)     0.443            0.744            none
clock-network slew at ss, clock report (ns)  0.809            1.034            1.0
clock-pin slew at tt (ps)                    146.5            155.6            150
IR drop                                      0.106%           0.142%           2%
mutants, all / control                       86.7% / 95%      93.3% / 100%     85 / 70
RTL register check                           fails (memories) passes           pass
cells, synthesized / placed                  64,919 / 64,825  64,919 / 65,099  130,000
============================================ ================ ================ ========

The worst pair at ss is ``u_cache.g_fill[1].data_q[23]`` at 4.355 ns late
against ``u_wbuf.g_entry[59].line_q[16]`` at 3.284 ns early. Every other
check of sign-off passed (lock, design, size, grid, structure, bench,
macros, placement, antenna, crossings, parasitics, corners, coverage,
equivalence, exceptions, constraints, SDC, routing, RTL, power, IR,
gate-level simulation, mutants, LVS, DRC and the goals), and so did every
project check of ``make signoff`` but the clock report: the scan shift of
the routed netlist (8 chains flush), the four-state reset check, the gating
proof against release 2.1, the floorplan and scan targets, the abstract's
pins, the SRAM pin slack report and the power table. The clock report
missed the insertion, the skew with variation and the clock-network slew
at ss. The routed equivalence
(``make equiv-routed``, run on S19's build beside its sign-off) ended
without an answer: no relation between the registers was found in 811 s,
and the checker asked for the resets to be named. Three more jobs on the
same inputs, each with 900 s, gave no answer either: the resets
``rst_mem_n`` and ``rst_apb_n`` named in replace mode (also with registers
that no reset sets chosen after it), the settled mode, and
registers paired one to one, which left 1,457 registers without a partner
(the four scan lockup latches, the gate copies and the regional gates among
them). Sign-off's own equivalence and RTL register checks passed on this
netlist. Run H17 (``runs/H17_routed_equivalence.rst``) found the cause and
proved S19's routed netlist against the RTL in four steps. The setup miss, the two
slew misses and the clock misses stand in ``tb/pending``; no ECO was run
on S19's layout for them, and release 2.2 is not declared.

The causes of the three smaller misses were read afterwards from S19's
final database, netlist and sign-off reports (no run):

* Clock slew at ss: the first ECO round resized the root ``wbuf_root_3``
  from ``clkbuf_16`` (tree stage and route stage) to ``clkbuf_8``. A
  resize trial holds the slew at the register clock pins of the subtree to
  the tree stage's sink slew, but not the slew of the resized cell's own
  net, which drives 11 mid and balance cells and read 1.036 ns at ss in
  sign-off's extraction.
* Clock-pin slew at tt: ``scan_lockup_0_0`` stands at (965, 44) um, some
  100 um from the ``sdlclkp_4`` of ``u_cache.g_plru_group[2]`` at (1059,
  68) um, whose net clocks it beside four PLRU registers; the other 27
  pins over the limit were not read.
* Setup at ss: the launch clock of ``u_cache.busy_q`` passes
  ``cache_root_5`` (0.49 pF, 0.74 ns of slew) and the balance cell
  ``clock_eco_tree_55`` (0.60 ns), 3.83 ns in all, while the ports'
  regional gate is clocked at its tap (1.52 ns at the capture edge); the
  path's logic takes 6.99 ns.
``H12_layout_S19.png`` is S19's final layout. S19's power tables stand in
``doc/power/candidate_2_2_second/`` as ``make signoff`` generated them, and
its clock table in ``doc/clock/candidate_2_2_second.rst`` (``make
clock_table`` on S19's build from a clean checkout of ``4f0373e``).
