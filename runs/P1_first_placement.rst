.. ============================================================================
.. P1_first_placement.rst    First full-size placement
.. ============================================================================

=============================
Run P1: First Full Placement
=============================

1 Setup
=======

Run P1 is the first placement of the full-size design (64 write-buffer
entries, 12 SRAMs) with the RTL of commit ``a3c6b83`` and the flow of commit
``bed7212``. Timing is read at ss_100C_1v60 with ideal clocks, 5% derates,
10% on the SRAMs, scan flops in place and parasitics estimated from the
placement. No timing repair ran, only ``repair_design``.

2 Result
========

The placed figures are listed below.

=================== ===================================
Figure              Value
=================== ===================================
Synthesized cells   45,758 (9,557 registers)
Placed cells        57,290, taps not counted
Cell area           0.588 mm2
Core                2506.08 x 1914.88 um (4.799 mm2)
Die                 2530.92 x 1942.08 um (4.915 mm2)
Row utilization     38.2%
clk_mem setup       WNS -2.458 ns, TNS -163.380 ns, 239 endpoints
Other clocks        met (rck_ram +2.351, rck_flash +4.290, pclk +6.722)
=================== ===================================

The outline is set by the macro columns, not by the 55% target, because the
cell area is about half of the requirement's 0.9 mm2 estimate.

3 Failing Paths
===============

The clk_mem misses fall in four groups.

======================================================== ========= ==========
Path                                                     Slack ns  Levels
======================================================== ========= ==========
u_cache.u_tag1 read data (falling edge) to fill_state_q  -2.46     16
u_wbuf.l2_addr_q (CAM search) to u_cache.s3_hit_way_q    -1.90     about 20
u_ram_fifo write-pointer synchronizer to ram_dq_out      -1.72     Gray decode, level, start
u_wbuf.l2_addr_q to the forward entry register f3_*      -1.51     CAM, priority, encode
ahb_i_haddr (4.5 ns input) to u_port_i.hresp_q           -1.13     ripple compare, decision
u_wbuf.head_q to entry_draining_q (drain start)          -1.12
u_wbuf.w2_addr_q to wb_room_q and entry_mask_q           -0.95
======================================================== ========= ==========

The worst path carries the tag SRAM's data, which is valid about 5.5 ns into
the cycle, through the tag compare and then the whole miss decision (victim,
fill start, retry) into the fill state. The plan allows about seven levels
after the tag output. The scan flop's setup time at the slow corner (0.71 ns)
adds to every path.

4 Fix
=====

The next RTL revision registers only the tag hit vector at the end of cycle 2
and takes every decision that depends on it in cycle 3. The write buffer
registers its CAM results before the cache reads them, the capture FIFO
registers its level flags, and the address-phase region compare becomes a
log-depth comparator. Placement also gains a setup repair step.
