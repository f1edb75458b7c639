.. ============================================================================
.. R3_shift_and_ports.rst    Routed layouts R3 to R7: clock slew, shift mode,
..                           the port registers, npc spacing and slew
.. ============================================================================

=====================================================
Runs R3 to R7: Clock Slew, Shift Mode and Port Paths
=====================================================

Each run below is the whole flow from synthesis to the final layout, timed
by the sign-off command with ``--only`` for the checks that the run was to
decide. Slack figures are sign-off's, from its own extraction; the ECO
figures are the flow's own. Every run has 0 router DRC markers and no
unrouted net.

1 Run R3 (flow of commit ``325e1ff``, RTL ``c39c579``)
======================================================

A full sign-off run on the layout of run R2 (commit ``7ea1657``; its report
was not kept) failed clocks on 2,736 clock pins at 173 ps at the typical
corner, against 150 ps, and shift-mode hold by 5.03 ns on 1,877 endpoints, because ``scan_clk`` reached the small roots some 4 ns
before the ``clk_mem`` registers. Run R3 changed three things:

* leaves of 20 registers in 100 um instead of 40 in 150 um: the slowest
  clock pin at ss_100C_1v60 fell to 0.196 ns (bank SRAM clock pins);
* delay cells in front of the scan input of the ``pclk``, ``rck_ram`` and
  ``rck_flash`` root muxes (4.7, 2.6 and 2.9 ns added), sized at the tree
  stage;
* an ECO of up to three rounds, whose first round gives each port register
  that misses setup from an input a clock delay cell of its own.

Sign-off (``--only slack,electrical,clocks,antenna,constrained``):

=============================== =========================================
Item                            Result
=============================== =========================================
clocks                          pass (clock-pin slew and port skew)
setup, func, ss_100C_1v60       -0.058 ns, 7 endpoints (AHB address decode)
hold, shift, ss_100C_1v60       -0.753 ns, 163 endpoints (APB handshake)
electrical                      18 pins over 1.0 ns (scan control nets)
=============================== =========================================

The shift misses were the functional crossings between roots, which func
bounds as crossings, and they came from the ``clk_mem`` root being 0.7 to
1.0 ns later than the others once routed.

2 Run R4 (flow of commits ``2cce073`` to ``2d632dd``, RTL ``c39c579``)
======================================================================

* ``constraints/shift.sdc`` keeps the func bounds on the crossings between
  roots and drops their hold check on flop D inputs only (specification,
  section 9; ``tests/cases/scan_capture.toml`` shows the premise failing
  when one flop takes its D input).
* A shift ECO stage before the func one adds delay cells on the muxes'
  scan inputs from the extracted wires (``pclk`` root 7.74 to 8.72 ns
  against ``clk_mem`` 8.73 ns).
* Chains end in the ``clk_mem`` root, the functional ports keep 2 ns of
  hold on the tester's side in shift, and the ECO repairs slew with a 25%
  margin.

Sign-off (``--only`` slack, electrical, clocks, antenna, constrained,
exceptions, sdc, crossings) on the final layout of commit ``2ec1ff2``:
slack passed at all 42 items (setup +0.062 ns, hold +0.174 ns), and
electrical, clocks, constrained, exceptions and crossings passed. Its sdc
failures (no limit entry for the func scan ports, and the shift root walk
stopping at the antenna repair's unloaded inverters in sign-off's reader)
were fixed in commit ``2d632dd`` without changing the layout. The full
run S1 (``S1_full_signoff.rst``) ran on this layout.

3 Run R5 (flow of commit ``3d1008f``, RTL ``b6b9e0d``)
======================================================

Run S1 found the scan outputs live in func mode and the RTL comparison
pairing two register arrays wrongly by name. Run R5 gates each scan output
with ``scan_mode`` and declares the two arrays so that the names agree. The
flow's own figures on its final layout:

=================================== ======================================
Figure                              Value
=================================== ======================================
Placed cells, cell area             61,878, 0.596 mm2
Global route                        44 tracks over on 38 gcells (listed)
Router DRC markers, antennas        0, 1 (listed)
Wire length                         4.49 m
Setup, func, ss_100C_1v60 (own)     +0.101 ns
Hold, func, ff_n40C_1v95 (own)      +0.173 ns
Hold, shift, ss_100C_1v60 (own)     +0.723 ns
clk_mem insertion, ss / ff          5.61 / 2.02 ns (limit 4.0)
clk_mem skew, ss / ff               0.84 / 0.33 ns (limit 0.6)
rck_ram, rck_flash skew, ss         0.078, 0.073 ns (limit 0.5)
Flops behind a regional gate        97.4%
Row utilization                     27.9% (cells and taps)
Equivalence, routed netlist         EQUIVALENT against the RTL
Scan shift, routed netlist          all 8 chains flush
=================================== ======================================

The full run S2 ran on this layout.

4 Run R6 (flow of commit ``cffa109``, RTL ``b6b9e0d``)
======================================================

Run S2 failed the DRC deck on ``npc.2`` at three places where an
``and2_0`` abutted another cell. Run R6 keeps a free site on each side of
every ``and2_0`` and ``conb_1`` in every legalization. The flow's own
figures on its final layout:

=================================== ======================================
Figure                              Value
=================================== ======================================
Placed cells, cell area             61,792, 0.596 mm2
Global route                        66 tracks over on 57 gcells (listed)
Router DRC markers, antennas        0, 0
Wire length                         4.50 m
Setup, func, ss_100C_1v60 (own)     +0.073 ns
Hold, func, ff_n40C_1v95 (own)      +0.175 ns
Hold, shift, ss_100C_1v60 (own)     +0.481 ns
clk_mem insertion, ss / ff          5.55 / 2.03 ns (limit 4.0)
clk_mem skew, ss / ff               0.90 / 0.35 ns (limit 0.6)
Port-register taps' mean arrivals   within 0.12 ns at ss (plan 0.15 ns)
rck_ram, rck_flash skew, ss         0.082, 0.100 ns (limit 0.5)
Flops behind a regional gate        97.4%
Row utilization                     27.9% (cells and taps)
Equivalence, routed netlist         EQUIVALENT against the RTL
Scan shift, routed netlist          all 8 chains flush
=================================== ======================================

A rebuild from scratch of commit ``bb0c695`` gave the final DEF of run R5
bit for bit, and run R6's flow is that of commit ``cffa109``. The full run
S3 ran on this layout.

5 Run R7 (flow of commit ``fe63c94``, RTL ``b6b9e0d``)
======================================================

Run S3 failed electrical on 4 pins behind buffers that the antenna repair
added after the ECO round's design repair. Run R7 repeats the func ECO
round while any pin is over the slew limit less the 25% margin, counted
with the scan controls freed. Placement, tree and global route are those
of run R6. The func ECO took three rounds:

====== ===================== ===========================
Round  Setup, ss (own)       Pins over 0.8 ns after it
====== ===================== ===========================
1      -0.059 ns             31
2      +0.077 ns             4
3      +0.082 ns             0
final  +0.070 ns             (after filling)
====== ===================== ===========================

Hold at ff_n40C_1v95 is +0.175 ns, shift hold at ss +0.579 ns, with no
router DRC marker and no antenna violation. The clock report, floorplan
check, scan shift test and routed equivalence give the figures of run R6
again. The full run S4 ran on this layout.
