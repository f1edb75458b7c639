.. ============================================================================
.. S8_holes_and_skew.rst    Runs F19 to F22, S8 to S10: hole patches and skew
.. ============================================================================

================================================================
Runs F19 to F22, S8 to S10: small-hole patches and clock balance
================================================================

Run S7 (record S5_release_signoff.rst, commit ``4a779bf``) left one DRC
marker and one clock-report miss that this work takes up, and the clock
insertion miss that it does not close:

::

    fail rule/m3.7: 1 of 'm3.7 : min. m3 holes area : 0.2um²' at (747.99, 1492.02) in sunchales_xip
    MISS  slow: clk_mem insertion 5.194 ns <= 4.0 ns
    MISS  slow: clk_mem skew across regions 0.615 ns <= 0.6 ns

RTL, synthesis, floorplan, placement, the tree and routing are unchanged
from S7: the routed database of these runs is the same file as S7's (same
checksum of the tree-stage database, same global-route totals), and every
difference comes from the ECO stages and after.

Diagnosis
=========

The m3.7 marker
---------------

On S7's GDS the met3 layer, merged, has exactly one hole: 0.315 x 0.305 um
(0.096 um\ :sup:`2`) at 747.99, 1492.02, inside a loop of net ``_0261_``
(the Q of ``u_regs.base_q[3][13]``). The router left a horizontal wire at
y = 1492.33 that steps down to y = 1491.715 and back up over 0.615 um, with
a minimum-area patch at the corner, and the loop closes around the gap. The
detailed router checks spacing, width and area but not the area of an
enclosed hole, and run S5 had the same kind of marker on met4 (m4.7 at
696.33, 235.45), so the fault can recur on any layer and any layout.

The skew miss
-------------

The earliest clk_mem sinks in S7 were bank SRAM clock pins: bank 1 way 1
``clk1`` at 4.579 and 4.580 ns, ``clk0`` pins of both banks at 4.61 to
4.70 ns, against the cache's latest register at 5.194 ns. These pins hang
on trees balanced on placement estimates, which read about 0.8 ns less than
the extracted wires. The read paths that the bank SRAMs' ``clk1`` launches
had 1.0 ns or more of setup slack at ss on S7's extracted layout, and hold
into the SRAM pins 0.47 ns or more at ff, so those pins can take delay.

Fixes
=====

- ``flow/holes.py`` (KLayout) reads the antenna stage's DEF with the LEFs,
  merges each routing layer's wires and vias (cell and SRAM layouts left
  out), and lists every hole under the kit's minimum hole area (met1 and
  met2 0.14, met3 and met4 0.2, met5 0.14 um\ :sup:`2`) with the one net
  whose wires enclose it; a hole whose ring names no net or two nets is a
  fault. ``flow/eco_holes.tcl`` appends a patch of that net over each hole
  to the net's routed wire; the patch lies inside the ring, so no spacing to
  another net changes. The result is read again and must have no hole. On
  S7's antenna-stage database the stage found the one hole and closed it
  (DRC and wiring checks of the layout tool: 0), and the check of the result
  then read 0; run with ``HOLES_EXPECT_NONE=1`` on S7's final DEF, the check
  failed with the hole listed (seen to fail on a bad input). pytest cases in
  ``tests/test_holes.py`` build rings below, at and above the limit on met1
  and met3, and with two nets or none.
- ``flow/eco_clock_balance.tcl`` runs in the first func ECO round on the
  extracted wires. Every clk_mem register or SRAM clock pin that arrives
  more than 0.5 ns (``ECO_CLOCK_WINDOW``) before the latest one gets delay
  cells in front of it, chosen by trial from the tree stage's delay cells,
  until it comes within 0.35 ns (``ECO_CLOCK_AIM``) of the latest; a pin
  whose smallest cell overshoots the aim takes it if it then stays 0.175 ns
  clear of the latest. The latest pin is untouched, so insertion does not
  grow. The window keeps 0.1 ns of the limit for later rounds, filling and
  sign-off's own extraction.
- The route and antenna stages remove an earlier run's reports before they
  count them (run F19).
- The ECO runs up to five rounds instead of three (run F20).

Runs
====

F19 (in the used build folder, commit ``a9d6b2f`` plus the changes above)
stopped in the route stage with "global routing left 57 congested gcells",
while the router's own table read 0 overflow: the router writes no
congestion report when nothing is crowded, and the stage counted the report
that an older run had left in the folder. The stages now remove their old
reports first.

F20 (same, rebuilt) raised five SRAM clock pins in the first func ECO
round (the ECO's extraction read 0.600 ns of skew before, 4.554 to
5.153 ns); two more stayed before the window, since their smallest delay
cell overshot the aim. The stage then failed its own slack check: setup at
ss read -0.021 ns after round 1, +0.005 after round 2 and -0.081 after
round 3, and -0.119 ns at the end, on ``u_wbuf.head_line_q[22]``, a
write-buffer path that no edit touched. Rerouting a round's touched nets
had moved the slack of untouched paths by up to 0.09 ns.

F21 (commit ``3c31c55``, five rounds, the overshoot rule) balanced all seven
pins (4.554 to 4.641 ns raised to 4.769 to 4.844 ns on the ECO's
extraction); the rounds read +0.032, -0.033, 0.000 and +0.117 ns of setup
at ss and stopped after round 4, and the stage ended at +0.093 ns. The
small-hole stage found no hole. The clock report on the extracted views
read 0.485 ns of skew and 5.165 ns of insertion at ss.

S8 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
``12e8d0e`` with an empty build folder; it took 27.5 minutes, and its final
DEF is the same file as F21's.

::

    FAIL  drc          3 of 4 items passed, 1061 s
            fail pending/rule/m3.7: nothing fails under the pending row sunchales_xip:drc:rule/m3.7: remove the row
    SIGNOFF FAIL sunchales_xip (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record
    MISS  slow: clk_mem insertion 5.165 ns <= 4.0 ns
    pass  slow: clk_mem skew across regions 0.485 ns <= 0.6 ns
    make signoff: failed: signoff clock_report

The DRC deck found no marker; the one failing item is the pending row that
no longer matches anything. The m3.7 and skew rows were removed from
``signoff/pending`` (commit ``a355e59``).

S9 is the same command from a fresh clone of ``a355e59``. It took 28.1
minutes, beside a CI run. Its final DEF is the same file as S8's, and every
figure that sign-off recorded is the same as S8's (the RTL simulation time
aside).

::

    SIGNOFF PASS sunchales_xip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    MISS  slow: clk_mem insertion 5.165 ns <= 4.0 ns
    pass  slow: clk_mem skew across regions 0.485 ns <= 0.6 ns
    make signoff: failed: clock_report

The sign-off command passes. The project's clock report still misses the
insertion limit, so ``make signoff`` fails at its end; the scan shift test
(all 8 chains flush), the four-state reset check and the floorplan check
passed. Until run S10, ``runs/signoff.csv`` held what S9 recorded and
``doc/clock_table.rst`` was generated from S9's final database.

The CI script (``.ci/run``) ran from a fresh clone of ``3a9f107`` with an
empty ``HOME`` and only the system folders on the ``PATH`` beside S9. The
system's python3 has neither pytest nor the klayout module and refuses
packages of its own; the script installed both into a virtual environment in
the build folder and passed in 895 s (bench, coverage and mutants 222 s,
the flow to the final layout 593 s, early sign-off 60 s, routed equivalence
11 s).

Figures
=======

============================== ================ ================ ================
Figure                         S7               S8 and S9        S10
============================== ================ ================ ================
Cells (synthesis)              64,915           64,915           64,915
Placed cells, final            65,164           62,408           62,403
Cell area, final (mm2)         0.624            0.607            0.607
Row utilization, final         59.5%            57.9%            57.9%
Setup func ss, tt, ff (ns)     +0.119, +1.982,  +0.132, +1.961,  +0.094, +1.961,
                               +2.444           +2.431           +2.431
Hold func ss, tt, ff (ns)      +0.648, +0.312,  +0.655, +0.316,  +0.656, +0.317,
                               +0.176           +0.176           +0.176
Setup shift ss, tt, ff (ns)    +0.913, +2.958,  +0.564, +2.745,  +0.564, +2.745,
                               +3.638           +3.638           +3.638
Hold shift ss, tt, ff (ns)     +0.687, +0.320,  +0.685, +0.321,  +0.684, +0.321,
                               +0.176           +0.176           +0.176
Global route overflow          0                0                0
DRC markers (deck)             1 (m3.7)         0                0
clk_mem insertion ss, ff (ns)  5.194, 1.813     5.165, 1.806     5.163, 1.806
clk_mem skew ss, ff (ns)       0.615, 0.216     0.485, 0.169     0.485, 0.169
Earliest clk_mem sink ss (ns)  4.579            4.680            4.678
Mean clk_mem arrival ss (ns)   4.811            4.786            4.783
Port skew, clk_mem ss (ns)     0.214            0.199            0.199
Clock-pin slew, tt (ps)        126.5            120.8            120.8
Power, workload (mW)           193.5            193.1            193.2
Static IR drop                 0.18% (3.25 mV)  0.18% (3.25 mV)  0.18% (3.25 mV)
============================== ================ ================ ================

The timing, power and IR figures are estimates, since they rest on the
SRAMs' typical-only Liberty with a 10% derate. The ECO's repair added fewer
cells in S8 than in S7 (round 1 changed 1,454 cells against 5,776), which
gives the lower final count and area.

Run F22: larger tree leaves
===========================

The trees below the gates have up to five levels, and their leaves drive
about 20 to 26 registers, against a cluster size of 40 (``CTS_CLUSTER_SIZE``)
and a cluster diameter of 200 um (``CTS_CLUSTER_DIAMETER``). If the diameter
held the leaves small, a larger one would give fewer, larger leaves and could
save a level. F22 is commit ``9da10bf`` with the diameter at 300 um, built in
a checkout of its own to the final layout and the clock report.

- The tree stage made 485 leaf buffers instead of 497, so the leaves hardly
  grew: the diameter was not what held them at about 20 registers. The sink
  slew limit (0.22 ns at ss) is the likely bound; no run tested that.
- The cache region's latest register came at 5.132 ns instead of 5.165 ns
  (mean 5.055 against 5.109 ns), with 0.279 ns of skew inside the region
  against 0.159 ns.
- The clock balance gave eleven bank SRAM clock pins a cell. One of them was
  a ``clkbuf_1``, which legalizing placed away from bank 0's way 0 low
  ``clk0``; that pin saw 1.79 ns of slew and 5.624 ns of arrival at ss, and
  the clock report failed insertion (5.624 ns), skew (0.964 ns) and the
  clock-path slew (1.791 ns against 1.0 ns).

The diameter stays at 200 um. The balance now takes only ``clkbuf_4``,
``clkbuf_8`` and ``clkbuf_16`` and drops a cell whose trial slew exceeds
0.22 ns (commit ``fd4fb9c``); in S9 one SRAM clock pin behind a ``clkbuf_1``
had 0.38 ns of slew, within the 1.0 ns limit. Rebuilt with that change in
the used build folder, the layout's clock report read 0.485 ns of skew,
5.163 ns of insertion and 0.646 ns of worst clock-path slew, at the
``pclk`` root mux.

Run S10
=======

S10 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
``fd4fb9c`` (the clock balance with the drive-4 cells) with an empty build
folder. It took 30.3 minutes, beside a CI run, and its final DEF is the same
file as that of the rebuild in the used folder.

::

    SIGNOFF PASS sunchales_xip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    MISS  slow: clk_mem insertion 5.163 ns <= 4.0 ns
    pass  slow: clk_mem skew across regions 0.485 ns <= 0.6 ns
    make signoff: failed: clock_report

The sign-off command passes and the clock report misses only the insertion
limit, as in S9. The scan shift test (all 8 chains flush), the four-state
reset check and the floorplan check passed. ``runs/signoff.csv`` now holds
what S10 recorded, and ``doc/clock_table.rst`` is generated from S10's
final database. Setup at ss came out 0.038 ns lower than in S9 (+0.094
against +0.132 ns): the ECO's rounds took another course after the first
round's cells changed.

The CI script ran from a fresh clone of ``fd4fb9c`` with an empty ``HOME``
and only the system folders on the ``PATH`` beside S10 and passed in 989 s
(bench, coverage and mutants 238 s, the flow to the final layout 645 s,
early sign-off 81 s, routed equivalence 15 s).

What stays open
===============

clk_mem insertion at ss, 5.163 ns against 4.0 ns (S10). On the clock path
to the cache's latest register (S7's extracted layout, the same tree) the
input and root mux take 0.70 ns, three trunk stages 1.50 ns, the gate
0.45 ns and five levels of ``clkbuf_16`` below it 2.55 ns, each stage 0.36
to 0.62 ns at ss. The clock balance raises early pins only and cannot lower
it, and larger leaves (F22) took 0.03 ns off the cache region. The attempts
and the cause stand in ``signoff/pending`` and in the specification,
section 13.5.
