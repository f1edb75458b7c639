.. ============================================================================
.. P2_rtl_restructure.rst    Placement after the timing restructure
.. ============================================================================

==========================================
Run P2 and P3: Restructured RTL and Repair
==========================================

1 Change
========

Run P2 places the RTL of commit ``f4b18ab``, in which the cache registers only
the tag hit vector in cycle 2, the write buffer registers its CAM results and
allocates one edge later, the capture FIFOs register their flags and the
region compare is a log-depth tree. The flow is that of run P1. Run P3 adds
the commit ``d65b2ac`` RTL edits (no region decode on rival write grants, the
register read sampled on the free clock) and setup repair after legalization
(commit ``b068ec3``).

2 Result
========

The placed figures at ss_100C_1v60 with ideal clocks are compared below.

=================== ============== ============== ==============
Figure              P1             P2             P3
=================== ============== ============== ==============
clk_mem WNS         -2.458 ns      -1.603 ns      +0.308 ns
clk_mem TNS         -163.380 ns    -17.443 ns     0
Failing endpoints   239            45             0
Placed cells        57,290         64,774         63,585
Cell area           0.588 mm2      0.609 mm2      0.604 mm2
Hold (slow corner)  +0.18 ns       not read       +0.27 ns
=================== ============== ============== ==============

In P2 the worst paths left were the forward flag of the write buffer (a
weak NOR4 driving a 3.3 ns wire), the register read mux (two long wires
between the region registers beside the remappers and the APB response
register) and the AHB decode through a rival port's grant. Setup repair
sized and buffered the long wires. The P3 figures are from the flow's own
report, and neither run had a clock tree, so hold is not yet meaningful.
