.. ============================================================================
.. C1_clock_regions.rst    Clock regions and the rebalanced clk_mem tree
.. ============================================================================

===========================================
Run C1: Clock Regions and a Balanced Tree
===========================================

1 Setup
=======

Run C1 places the full-size design (64 write-buffer entries, 12 SRAMs) with
the RTL of commit ``c39c579`` on the floorplan with the 480 um corridor
between the small SRAMs, and builds the ``clk_mem`` tree from that
placement. Timing is read at ss_100C_1v60 and ff_n40C_1v95 with 5% derates,
10% on the SRAMs and parasitics estimated from the placement, after the
post-tree repair. The tree stage and the clock report ran as
``make -f Makefile -f flow/cts.mk cts clock_report`` on 4 threads. The
placement ran the placement script with one added line that assigns the
region members again after the scan swap (section 3.1).

2 Cause
=======

The first tree missed the specification's insertion and skew limits because
placement had scattered each region's flops over most of the die. The ports
flops spanned y = 490 to 1,923 um and the ramseq flops 52 to 1,613 um, so
the trees below the taps took 2.0 to 3.3 ns. The trunk itself was balanced,
but every branch was matched to the farthest tap, which put all taps at 1.84
to 1.90 ns, and nothing evened out the very different tree depths below
them. The free branch also served the FIFO flag synchronizers at the south
edge from its tap at north centre.

3 Fix
=====

3.1 Placement regions
---------------------

Each clock region's flops are held in a placement region (an inclusive
group) found by instance name. The boxes are sized for a flop density of 30%
and placed along the data flow, as listed below. Combinational cells carry
no module name in the flat netlist and stay free.

========== ================================================ ===================================
Region     Members                                          Box
========== ================================================ ===================================
ports      u_port_*, u_remap_*, u_regs.* (not u_shim),      north edge of the centre column
           u_write_arb.*, u_clocks.u_rst_mem.*
cache      u_cache.*                                        corridor between the tag SRAMs and
                                                            a strip above them
bank0/1    u_bank0.*, u_bank1.*                             inner edge of each bank column
wbuf       u_wbuf.*                                         above the write-buffer SRAMs
ramseq     u_ram_seq.*, read side of u_ram_fifo             south edge, east half
flashseq   u_flash_seq.*, read side of u_flash_fifo         south edge, west half
========== ================================================ ===================================

The scan swap recreates every flop, which drops it from its group, so the
placement script must source ``build/floorplan/regions.tcl`` right after it
reads the scan database.

3.2 Trunk
---------

The trunk is now a spine down the centre corridor with a station level with
each group of taps. At each station the child with the most sinks (the rest
of the spine at the root, the write buffer at the middle station) is driven
by the station buffer itself, every long branch gets a head buffer of its
own, and near taps share a fan buffer. The free branch has a second tap at
the south edge for its 36 FIFO flops. Branches are no longer matched in
length. The bank gates stand in the middle of the APB channel of their
column, since each way SRAM has clk0 on the outer core edge and clk1 on the
inner one. The bank trees are built first, with the cluster setting that
gives the earliest last arrival plus spread out of six tried.

3.3 Balance
-----------

After the trees are built, the mean slow-corner arrival below every tap is
raised to that of the slowest tap by delay cells in front of the tap's
input, one at a time, each tried on a legal placement and taken back if it
overshoots by more than 0.03 ns. Eight delay cells were placed. The tree
cells are then held against timing repair.

4 Result
========

The table below compares the first tree with run C1 at ss_100C_1v60.

=========================================== ============ ========== ==========
Figure                                      First tree   Run C1     Limit
=========================================== ============ ========== ==========
Insertion, latest sink                      5.229 ns     3.873 ns   4.0 ns
Skew across all regions                     1.335 ns     0.601 ns   0.6 ns
Tap arrivals (gate clock pins)              1.84-1.90 ns 1.19-2.75  plan 1.5 ns
Span of port-register taps' mean arrivals   0.913 ns     0.115 ns   plan 0.15
clk_mem setup WNS after repair              -0.41 ns     -0.037 ns  0
Insertion at ff_n40C_1v95                   2.090 ns     1.514 ns   4.0 ns
Skew at ff_n40C_1v95                        0.565 ns     0.256 ns   0.6 ns
Placed cells (ideal clock WNS)              63,714       72,737     
                                            (+0.19 ns)   (+0.42 ns)
Flops behind a regional gate                97.4%        97.4%      90%
=========================================== ============ ========== ==========

Arrivals by region are listed below (late, ns). The tap column is the gate
clock pin, after any delay cells.

=========== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Region      Flops SRAMs Tap   Min   Mean  Max   Skew  Min   Mean  Max
                        slow  slow  slow  slow  slow  fast  fast  fast
=========== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
ports       2,025 0     1.987 3.676 3.698 3.731 0.055 1.369 1.384 1.401
cache       2,224 4     1.188 3.469 3.607 3.787 0.318 1.319 1.385 1.468
bank0       130   8     1.645 3.272 3.547 3.761 0.490 1.258 1.374 1.459
bank1       130   8     1.645 3.575 3.689 3.784 0.209 1.362 1.416 1.466
wbuf        4,133 4     1.410 3.627 3.754 3.873 0.246 1.387 1.449 1.514
ramseq      71    0     2.529 3.766 3.773 3.780 0.014 1.425 1.429 1.433
flashseq    62    0     2.363 3.647 3.701 3.708 0.061 1.398 1.422 1.426
free        235   0     2.399 3.624 3.813 3.853 0.229 1.405 1.481 1.498
=========== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Worst and total negative slack per clock after the post-tree repair are
listed below (ns).

=========== =============== =============== =============== ===============
Clock       Setup slow      Hold slow       Setup fast      Hold fast
=========== =============== =============== =============== ===============
clk_mem     -0.037 / -0.055 +0.497 / 0      +2.439 / 0      +0.121 / 0
rck_ram     +1.770 / 0      +0.539 / 0      +2.689 / 0      +0.141 / 0
rck_flash   +3.949 / 0      +0.479 / 0      +4.456 / 0      +0.121 / 0
pclk        +2.575 / 0      +0.715 / 0      +3.851 / 0      +0.170 / 0
=========== =============== =============== =============== ===============

Every gate enable meets setup and hold at both corners without an
exception. The smallest slacks are 1.077 ns (cache, setup, slow) and
0.989 ns (flashseq, hold, fast).

5 Open Points
=============

The run misses two limits by a small margin. The skew is 1 ps over the
specification's 0.6 ns, because the clock report sees bank0's clk1 pins of
the lower SRAMs 0.25 ns earlier than the tree stage measured them. Setup
fails at two endpoints (``u_port_i.hrdata_q[15]`` and
``u_port_s.hrdata_q[15]``), on the half-cycle forward read from the
write-buffer SRAMs to the port read-data flops, which also carries the
write-buffer SRAM outputs' capacitance repair. A balance to the middle of
each region's arrivals met setup (+0.202 ns) but left 0.634 ns of skew. The
plan's skew target of 0.4 ns is not met.

The regions cost about 8,300 cells (64,393 placed without them on the same
floorplan, 0.613 against 0.663 mm2), and legalization after the first repair
still moves a cell by up to 419 um. The 64 capacitance misses at the
write-buffer SRAMs' dout1 pins come from the corridor floorplan and appear
without the regions too. The bank tree's last arrival moved between 3.7 and
4.2 ns over the layouts of this work, so the insertion margin is thin.
Nothing here was routed or extracted, the shift mode was not timed, and the
sign-off command was not run.
