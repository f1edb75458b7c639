.. ============================================================================
.. H18_repairs_layout.rst    Layout of the repaired RTL
.. ============================================================================

=================================
Layout of the repaired RTL
=================================

Four faults were repaired in the RTL and the constraints at commit
``1b06790``: a load right after a store on its own port now sees the
store, a request that waits keeps the page it resolved in cycle 1, the
capture FIFO overflow flag sees every dropped beat, and the handshake words
between ``pclk`` and ``clk_mem`` are bounded to one ``clk_mem`` period.
The layout of release 2.2 candidate 2 (run S19) was not kept on this
machine, so the repaired design was laid out anew through the flow of
``4f0373e``. That flow did not close on the new netlist, and runs H18 to
H21 found why and changed it.

1 First layout (run H18)
========================

Run H18 is ``make final`` at ``1b06790``. It stopped in the ECO's first
round: the router left 1,687 markers after four passes, and extraction
refused the shorts. The round had changed 2,848 cells. Before it, setup at
ss read -0.685 ns on the extracted wires (33 endpoints), which the ECO
normally repairs. After the clock balance, the design repair with the scan
controls freed found 521 slew and 181 capacitance violations and stopped
early (``More nets miss their limits after a pass than before it``). The
setup repair then started from -4.272 ns at ``u_cache.s3_plru_q[1]``, kept
none of its steps, and hold repair added 1,153 buffers.

The path showed the cause::

    u_cache._11582_/Y (a221oi_1)    slew 3.644 ns   delay 3.156 ns
    u_cache._14529_/Y (nand4_4)     slew 1.395 ns   delay 1.903 ns
    ...
    slack (VIOLATED)                                -4.272

The design repair had resized ``_14529_`` from ``nand4_1`` to ``nand4_4`` and
moved it 357 um, so the ``a221oi_1`` before it drove the new wire. Comparing
the database before and after the repair, 51 cells had moved more than
200 um (the farthest 526 um), all of them cells that the repair resized.
The placement had filled 35 bins of 50 um to 95% or more in the cache's
south logic (x 700 to 1150 um, y 50 to 400 um), against 6 for candidate 2's
netlist through the same flow (its placement was rebuilt from ``4f0373e``
for this count), so a resized cell found no room beside it.

Of the 2,428 slew violations on the extracted wires, 2,164 were scan enable
pins of the register-level gates and their copies, up to 4.03 ns. The
global routes of the tree stage's database already showed 2,060 of them (up
to 3.56 ns), which the placement's estimate had not.

2 Flow changes (runs H19 to H21, P4 to P6)
==========================================

Each change below went into the next run.

- H19 (``15fec91``): the ECO put every cell that the design repair moved
  more than 20 um back in place and legalized with no cell held. 118 cells
  went back, but legalization moved 9,604 cells and touched 14,796 nets, the
  router left 1,787 markers, and setup read -3.27 ns at
  ``u_cache.almost_full_q`` of the flash FIFO. The change was taken out.
- H20 (``cbc5601``, ``d391193``): the route stage repairs slew and
  capacitance on the global routes with the scan controls freed and the
  ECO's 25% margin (450 slew and 111 capacitance violations, 384 buffers).
  The shift ECO then stopped on setup in shift (-0.329 ns, the 5.0 ns bound
  from the flash FIFO's storage into the fill data, which func times with
  the same bound), so the shift rounds now leave setup to the func rounds
  and the shift check after them. The func ECO met 358 slew violations,
  read -5.120 ns at ``u_cache.s3_plru_q[1]`` again and the router left
  3,968 markers.
- P4 to P6 judged the placement of the same netlist by the count of full
  bins: an incremental global placement after the setup repair left 38
  (P4), a target density of 0.55 was raised by the placer to 0.67 and left
  35 (P5), and one site of padding on each side of every cell during global
  placement alone left 5, with +0.84 ns of setup at placement (P6).
- H21 (``6a3565f``): P6's padding. The route stage then stopped on one
  antenna violation that its five repair rounds left on a write-buffer SRAM
  mask input (met4 side area 10,551 against 400). The antenna stage after
  the ECO gives such a pin a buffer of its own and fails unless its last
  check finds none, so the route and ECO stages now report the count and
  pass it on (``a55e880``).

The first rounds of the three full ECOs compare as below.

=============================== ========== ========== ========== ==========
Figure                          H18        H20        H21        Unit
=============================== ========== ========== ========== ==========
bins of 50 um at 95% or more    35         35         5          bins
global routes, setup at ss      -0.79      -1.07      -0.83      ns
ECO start, setup at ss          -0.685     -0.973     -1.094     ns
ECO design repair, slew pins    521        358        35         pins
setup after the design repair   -4.272     -5.120     -0.275     ns
changed cells, round 1          2,848      1,488      6,886      cells
router markers left, round 1    1,687      3,968      0          markers
=============================== ========== ========== ========== ==========

3 Layout and sign-off (runs H21 and S20)
========================================

H21 is ``make final`` at ``a55e880``. Every ECO round routed with no
marker. Setup at ss by the ECO's own extraction read -0.629 ns after the
first round (whose setup repair added 2,379 buffers and resized 1,674
cells), -0.453 ns after the third and -0.448 ns (107 endpoints) at the
end, where rounds 4 and 5 changed one cell each. The worst endpoint is the
enable of the bank 1 port gate ``u_bank1.u_way1_hi.u_gate1``. The antenna
stage cured the one antenna violation that routing left, with nothing
left at its last check. ``tb/pending`` lists the setup miss
(``flow_slack/setup/func/ss_100C_1v60``), which lets the flow finish. The
routed equivalence (``make equiv-routed``) proved H21's netlist in its four
steps, the final DEF has MD5 ``e39cf546bfc2...``, and the picture is
``H18_layout_S20.png``.

S20 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=S20`` at
``b1e4872`` in the clone whose build folder holds H21's layout; the
layout's inputs are the same at both commits, so make rebuilt only the
views. It ended::

    SIGNOFF FAIL sunchales_xip (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: failed: signoff equiv-gating clock_report floorplan

Sign-off's slack check read -0.375 ns at ss (82 of 21,404 endpoints)::

    u_clocks.u_rst_mem.u_sync.q$_DFF_PP0_/CLK       3.585
    ... 13 buffers of the clk_mem reset tree          8.381
    u_bank1.u_way1_hi.u_gate1.u_cell/GATE           12.547
    slack (VIOLATED)                                 -0.375

The launch is the block-ready flag, which the AHB ports read as ``ready``
and which reaches them through 4.0 ns of the reset's buffer tree, before
the read request and the lookup into the bank's port 1 select. Its clocks
check failed on the clock-pin slew at tt (159.2 ps at
``u_port_s.cap_haddr_q[13]``, 23 pins over 150 ps; the cause was not
read). The electrical check, which S19 failed on 12 clock pins, passed. The
mutant run killed 27 of 30 mutants and every control mutant: the two of
release 2.1 survive, and mutant 28 (bit 11 of ``~lookup_need`` held at 1
in the write buffer's cover) is new with the repair.

The gating proof of ``make signoff`` gave no answer within its budget,
because its reference, release 2.1's RTL, lacks the repairs; with the
repair commit's RTL change applied to that reference (``89aef85``) it
proves in 250 s on S20's build. The clock report missed the ``clk_mem``
insertion (4.029 ns at ss), the skew with on-chip variation (0.789 ns at
ss) and the setup of 9 port gate enables (-0.447 ns at ss), and the
floorplan check missed the row utilization (63.8% placed against the 62%
placement density). The scan shift (8 chains flush), the four-state reset
check, the abstract's pins, the SRAM pin report and the power table passed
or were written.

=============================================== ================ ================ ========
Figure                                          S19              S20              Limit
=============================================== ================ ================ ========
``power_mw`` at the workload (mW)               107.30           108.41           120
setup, func, ss / tt / ff (ns)                  -0.044 / +2.055  -0.375 / +2.092  0
                                                / +2.491         / +2.516
hold, func, ss / tt / ff (ns)                   +0.567 / +0.284  +0.578 / +0.296  0
                                                / +0.164         / +0.169
shift setup (ss) / hold (ff) (ns)               +1.186 / +0.164  +0.976 / +0.169  0
``clk_mem`` insertion, ss / ff (ns)             4.355 / 1.497    4.029 / 1.405    4.0
``clk_mem`` skew with variation, ss / ff (ns)   1.018 / 0.344    0.789 / 0.284    0.6
clock-pin slew at tt (ps)                       155.6            159.2            150
clock-path slew at ss (ns)                      1.034            0.892            1.0
rows placed (%)                                 61.1             63.8             62
mutants caught of 30                            28               27               26
IR drop (%)                                     0.14             0.14             2
=============================================== ================ ================ ========

Not done in this work: the causes of the clock-pin slew at tt and of the
row utilization were not read, and no ECO was run on S20's layout for its
misses. ``.ci/run`` passed from a fresh clone of ``60617e3`` with an
empty ``HOME`` in 38.8 minutes, with the same final DEF as H21 (MD5
``e39cf546bfc2...``).

