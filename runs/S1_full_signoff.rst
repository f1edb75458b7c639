.. ============================================================================
.. S1_full_signoff.rst    Whole sign-off runs S1 to S4
.. ============================================================================

===================================
Runs S1 to S4: Whole Sign-off Runs
===================================

Both runs are ``signoff run signoff/sunchales_xip.toml --record`` in both
modes on the final layout of a whole rebuild. The excerpts below are from
the runs' summaries; each check's report stays in its output folder
(``build/signoff/sunchales_xip``).

1 Run S1 (commit ``2d632dd``, layout of run R4)
===============================================

Run S1 was stopped after 29 of its checks had reported, during the DRC
deck, once two of them had shown faults that the next layout had to fix.
Its verdict was therefore not reached, and its figures were not recorded.

=========== ======== =========================================================
Check       Result   Finding
=========== ======== =========================================================
gatesim     fail     every bench run on the final netlist: ``scan_out not 0
                     in func mode`` (the synthesized netlist passed all 11)
power, ir   error    the workload run on the final netlist failed the same
                     check, so no activity was written
rtl         fail     1,156 registers' next states and 2 resets differ from
                     the RTL: name pairing of two register arrays
antenna     open     one net (listed)
others      pass     lock, design, size, structure, bench, grid, macros,
                     crossings, parasitics, electrical, slack (42 of 42),
                     corners, equiv, coverage, placement, clocks,
                     constrained, exceptions, sdc, mutants, routing, lvs
=========== ======== =========================================================

The interface specification holds ``scan_out`` at 0 in func mode, and the
stitching drove it straight from each chain's last flop; an AND gate with
``scan_mode`` now drives each scan output (commit ``e5d3302``). The RTL
comparison pairs registers by name, and its reader flattens an ascending
array of single bits (``enable_q [32]``) with element 0 at the top and
numbers a packed element's bits from 0 (``entry_line_q``, ``[25:5]``): the
netlist's ``enable_q[16]`` met region 15 of the RTL, which is why its reset
seemed to differ. The two arrays were declared ``[31:0]`` and ``[20:0]``
(commit ``b6b9e0d``), which changes no logic; the bench passed in both
simulators before and after.

2 Run S2 (commit ``3d1008f``, RTL ``b6b9e0d``, layout of run R5)
================================================================

The run's verdict: ``SIGNOFF FAIL sunchales_xip (not signed off): 27
passed; failed: drc; open: antenna; not applicable: frozen, rebuilt,
levels, faults, record``.

=========== ======== =========================================================
Check       Result   Finding
=========== ======== =========================================================
drc         fail     ``npc.2`` (minimum npc spacing) at 3 places, each where an
                     ``and2_0`` abuts an ``o21ai_0``, ``nand3_1`` or
                     ``xnor2_1``
antenna     open     one net into ``u_bank0.u_way0_lo`` ``addr0[4]`` (listed)
gatesim     pass     22 of 22: every bench run on both netlists, from three
                     random starts and from all ones
rtl         pass     the final netlist against the RTL, register by register
lvs         pass     11 of 11
slack       pass     42 of 42, both modes at ss, tt and ff
others      pass     lock, design, size, structure, bench, grid, macros,
                     crossings, parasitics, electrical, corners, equiv,
                     coverage, placement, power, ir, clocks, constrained,
                     exceptions, sdc, mutants, routing, goals
=========== ======== =========================================================

The three ``npc.2`` places are fixed by keeping a free site on each side of
every ``and2_0``, as for ``conb_1``, in every legalization
(``PAD_MASTERS``); run S3 checks the layout that follows.

Its main figures (the record of run S4 replaces them in ``runs/signoff.csv``):

============================== ============== ===============================
Figure                         Value          Note
============================== ============== ===============================
Setup slack, worst             +0.018 ns      func, ss_100C_1v60
Hold slack, worst              +0.170 ns      func and shift, ff_n40C_1v95
Hold slack, shift, ss          +0.682 ns
Clock-pin slew, typical        114.6 ps       limit 150 ps
Mean clk_mem arrival, ss / ff  4.98 / 1.79 ns
Power at the workload          199.0 mW       of which SRAMs 122.0 mW
Static IR drop                 0.09%          limit 2%
Cell area                      0.632 mm2      65,513 placed instances
Die, core                      5.731, 5.603   mm2
Wire length                    4.50 m         641,367 vias
Synthesized cells              65,235         64,527 logic cells, 9,717 flops
Line and branch coverage       99.1%, 98.6%
Mutants caught                 90%            control mutants 95%
Bench figures                  4, 1, 8        hit latency, write acceptance,
                                              fill stream (cycles)
============================== ============== ===============================

3 Run S3 (commit ``cffa109``, RTL ``b6b9e0d``, layout of run R6)
================================================================

The run's verdict: ``SIGNOFF FAIL sunchales_xip (not signed off): 27
passed; failed: clocks, electrical; not applicable: frozen, rebuilt,
levels, faults, record``. The DRC deck passed (the ``npc.2`` places are
gone), and so did the antenna check, whose pending row was removed before
the run.

=========== ======== =========================================================
Check       Result   Finding
=========== ======== =========================================================
clocks      fail     port skew in shift at ss_100C_1v60: 1.285 ns against
                     1.2 ns; the ``pclk`` root's response registers (early
                     arrival 8.11 ns) against a mean of 9.39 ns over the 518
                     port registers, 78 of them over
electrical  fail     4 pins over 1.0 ns at ss_100C_1v60 (up to 1.11 ns),
                     behind ``load_slew`` and ``antbuf`` buffers that the
                     antenna repair added after the ECO round's design repair
others      pass     every other check, drc, lvs, rtl and gatesim included
=========== ======== =========================================================

The ECO now repeats its round while any pin is over the slew limit less
the repair margin (commit ``fe63c94``, run R7). The port skew in shift was
not changed at its cause: the shift balance aims each small root at the
mean of all ``clk_mem`` registers, not at the mean of the port registers
that the check uses, and the layout of run R7 happens to pass it (run S4).

4 Run S4 (commit ``fe63c94``, RTL ``b6b9e0d``, layout of run R7)
================================================================

The run's verdict: ``SIGNOFF PASS sunchales_xip: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``. Every check passed:
lock, design, size, structure, bench, grid, macros, antenna, crossings,
parasitics, electrical, slack, corners, equiv, coverage, placement, clocks,
constrained, exceptions, sdc, gatesim, mutants, power, ir, routing, rtl,
lvs, drc and goals. The project's own checks that the command does not make
(clock insertion and skew against the specification's limits, global route
overflow) are not part of this verdict; see ``signoff/pending``.

Figures recorded in ``runs/signoff.csv`` and read from its report:

============================== ============== ===============================
Figure                         Value          Note
============================== ============== ===============================
Setup slack, func              +0.132 ns      ss_100C_1v60; +2.03 tt, +2.42 ff
Hold slack, func               +0.174 ns      ff_n40C_1v95; +0.60 ss, +0.32 tt
Setup slack, shift             +1.420 ns      ss_100C_1v60
Hold slack, shift              +0.174 ns      ff_n40C_1v95; +0.68 ss
Clock-pin slew, typical        105.9 ps       limit 150 ps
Port skew (worst)              0.661 ns       within the allowed window
Mean clk_mem arrival, ss / ff  4.99 / 1.78 ns
Power at the workload          198.8 mW       SRAMs 122.0 mW, clock 29.4 mW
Static IR drop                 0.09% (1.6 mV) limit 2%
Cell area                      0.632 mm2      65,225 placed instances
Die, core                      5.731, 5.603   mm2
Wire length                    4.51 m         637,635 vias, 0 router
                                              violations
DRC deck, LVS                  0, pass
Synthesized cells              65,235         64,527 logic cells, 9,717 flops
Line and branch coverage       99.1%, 98.6%
Mutants caught                 90%            control mutants 95%
Bench figures                  4, 1, 8        hit latency, write acceptance,
                                              fill stream (cycles)
============================== ============== ===============================

Four mutants survive and are owed a better test: ``u_cache.busy_q`` with
``s3_valid_q`` held at 1 (the cache region's clock stays on longer, which no
run observes), ``u_port_d.response_any`` with the cache's retry for the data
port held at 0 (no run makes the data port's read retry), the start of a
fill into way 2 in ``u_cache.valid_next``, and one pseudo-LRU set select
inverted (the runs check data, not the victim choice).
