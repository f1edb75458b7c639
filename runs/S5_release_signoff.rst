.. ============================================================================
.. S5_release_signoff.rst    Clean-checkout sign-off runs S5 to S7
.. ============================================================================

======================================
Runs S5 to S7: clean-checkout sign-off
======================================

Run S5 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of
commit ``f1b60e5`` with an empty build folder: the whole flow from RTL to
GDS, the hand-off views, the sign-off command and the project's checks. It
took 25 minutes of wall time (8,124 s of CPU, 10.2 GB at most). The layout is
that of run F14, rebuilt.

Run S5
======

The sign-off command ended as follows.

::

    SIGNOFF FAIL sunchales_xip (not signed off): 26 passed; failed: antenna, drc, electrical

    FAIL  antenna      net4267 on met4 at u_wbuf.u_data_lo.u_macro/din0[15] (ratio 618.27, at most 400.00)
    FAIL  drc          rule/m4.7: 1 at (696.33, 235.45); rule/npc.2: 1 at (967.30, 798.48)
    FAIL  electrical   capacitance: 30 pins over; worst u_cache.u_tag1.u_macro/dout0[0] 71.62 fF (at most 27.56)
                       port_buffers: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

The project's clock report on the extracted views failed too.

::

    MISS  slow: clk_mem insertion 5.332 ns <= 4.0 ns
    MISS  slow: clk_mem skew across regions 0.935 ns <= 0.6 ns

Diagnosis and fixes:

- The 30 capacitance misses are the port-0 read data of tag 1, the lowest
  small SRAM. The band under it was 17.5 um high, which leaves less than
  14 um past the halo, so it got no rows, and the repair could put no buffer
  near the pins (the flow's own ECO reported "still not met at 30 drivers" in
  every round). The bottom small SRAM now stands one grid step higher.
- The scan outputs were driven by the AND gate beside each chain's last
  flop; where that flop stood near the pin no repair buffer came between.
  Each scan output now has a buffer at its pin.
- The antenna net is not reported by the flow's own antenna check on the
  same layout (0 violations on the ECO and final databases), so the flow
  could not repair it.
- The two DRC markers are single cell and wire arrangements: an npc.2 gap
  where an ``and2_0`` meets an ``o21ai_0`` in the row above, and a met4 hole
  beside bank 0's east edge. They are judged again on the next layout.
- The insertion by the extracted views is 4.40 to 4.98 ns in every region
  but the free branch; the placement estimates had read about 4.2 ns. The
  free branch reaches 5.33 ns at the six port registers whose clock the ECO
  delays, which also sets the skew. Without that delay the port paths met
  setup by repair alone (+0.085 ns at ss by sign-off on run F14's layout),
  so the ECO no longer delays them.

Figures
=======

The figures of run S5 are listed below. Power, the IR drop and the timing
at ss and ff rest on the SRAMs' typical-only Liberty with a 10% derate, so
they are estimates.

============================== ===================================
Figure                         Run S5
============================== ===================================
Cells (synthesis)              64,831 (9,749 registers)
Placed cells (final)           62,620
Die                            2415.92 x 1808.80 um (4.370 mm2)
Setup func ss / tt / ff        +0.042 / +2.071 / +2.450 ns
Hold func ss / tt / ff         +0.643 / +0.313 / +0.169 ns
Setup shift ss / tt / ff       +1.421 / +3.250 / +3.630 ns
Hold shift ss / tt / ff        +0.714 / +0.317 / +0.173 ns
Clock-pin slew (tt)            124.7 ps
Port skew                      0.399 ns
Wire                           3.74 m, router violations 0
Power at the workload          193.1 mW (SRAMs 122.1 mW), estimate
Static IR drop                 0.18% (3.25 mV), estimate
Coverage                       99.46% lines, 98.91% branches
Mutants                        93.3% (control 100%)
============================== ===================================

Run S6
======

Run S6 is the same command on commit ``39b75c4``, with the fixes above. It
took 28 minutes.

::

    SIGNOFF FAIL sunchales_xip (not signed off): 27 passed; failed: antenna, drc

    FAIL  antenna      net4363 on met4 at u_wbuf.u_data_lo.u_macro/din0[5] (ratio 549.60, at most 400.00)
    FAIL  drc          rule/npc.2: 3 at (957.18, 768.24), (708.32, 1382.96), (899.22, 1005.20)

Electrical passed. Setup at ss rose to +0.143 ns, and the clock report
read 4.970 ns of insertion and 0.676 ns of skew. The antenna net was again
a write-buffer data input with a met4 bridge from the global router's
repair, which the layout tool's check passes. Each npc.2 marker lies at the
right side of an ``and2_0`` whose padding site the finishing fill had
filled. Diodes alone in the antenna repair left a met5 run into a tag input
(run F17), and diodes alone after global routing three nets at sign-off
(run F18), so the flow gained a stage after the ECO that runs OpenROAD's
antenna check, the one sign-off runs, on the ECO result and gives each pin
it lists two diodes in place of the nearest decap or fill cells
(``flow/eco_antenna.tcl``). Synthesis and repair no longer use ``and2_0``.

Run S7
======

Run S7 is the same command on commit ``4a779bf``. It took 28.6 minutes of
wall time. This is the layout of release 1.0.

::

    SIGNOFF FAIL sunchales_xip (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record
    fail rule/m3.7: 1 of 'm3.7 : min. m3 holes area : 0.2um²' at (747.99, 1492.02) in sunchales_xip
    make signoff: failed: signoff clock_report

    MISS  slow: clk_mem insertion 5.194 ns <= 4.0 ns
    MISS  slow: clk_mem skew across regions 0.615 ns <= 0.6 ns

Global routing ended with no overflow, the antenna stage found no pin,
antenna, electrical, slack, LVS and every other check passed, and the scan
shift test (all 8 chains flush), the four-state reset check and the
floorplan check passed. The one DRC marker is a hole of less than 0.2
um\ :sup:`2` enclosed by routed met3 in the logic column, which the detailed
router does not check; it stands in ``signoff/pending``. The clock misses
stand there too, with their cause (specification, section 13.5).

The figures of runs S5 to S7 are listed below.

============================== ================ ================ ================
Figure                         S5               S6               S7
============================== ================ ================ ================
Cells (synthesis)              64,831           64,831           64,915
Registers                      9,749            9,749            9,749
Cell area, final (mm2)         0.607            0.610            0.624
Die (mm2)                      4.370            4.370            4.371
Setup func ss, tt, ff (ns)     +0.042, +2.071,  +0.143, +2.055,  +0.119, +1.982,
                               +2.450           +2.503           +2.444
Hold func ss, tt, ff (ns)      +0.643, +0.313,  +0.628, +0.321,  +0.648, +0.312,
                               +0.169           +0.179           +0.176
Setup shift ss, tt, ff (ns)    +1.421, +3.250,  +1.432, +3.249,  +0.913, +2.958,
                               +3.630           +3.565           +3.638
Hold shift ss, tt, ff (ns)     +0.714, +0.317,  +0.527, +0.283,  +0.687, +0.320,
                               +0.173           +0.179           +0.176
Global route overflow          1                1                0
clk_mem insertion ss (ns)      5.332            4.970            5.194
clk_mem skew ss (ns)           0.935            0.676            0.615
Power, workload (mW)           193.1            193.5            193.5
Static IR drop                 0.18%            0.18%            0.18% (3.25 mV)
============================== ================ ================ ================

The timing, power and IR figures are estimates, since they rest on the SRAMs' typical-only Liberty
with a 10% derate.

The CI script (``.ci/run``) passed from a fresh clone of ``4a779bf`` with an
empty ``HOME`` in 993 s, while run S7 ran beside it.
