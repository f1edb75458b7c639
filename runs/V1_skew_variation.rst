.. ============================================================================
.. V1_skew_variation.rst    clk_mem skew with on-chip variation: release 2.1
.. ============================================================================

=================================================
clk_mem skew with on-chip variation (release 2.1)
=================================================

From release 2.1 the skew limits of the specification (section 7.3) are
counted with on-chip variation, as the insertion limit is. This record
gives the figure on release 2.0's layout (run S13) and then each layout
run of the work that followed.

0 The figure on release 2.0 (run S13)
=====================================

The clock report (``make clock_report``, ``flow/clock_report.tcl`` and
``flow/clock_report.py``) times the extracted final layout at
ss_100C_1v60 and ff_n40C_1v95, each in a session of its own, with the
SDC's derates in force: 5% added to every cell and net delay for the late
arrival and 5% taken off for the early one, as sign-off times them. It
writes the early and late arrival of every clock pin and of every output
pin on the clock paths, with the output pin above each, and takes, over
every pair of ``clk_mem`` clock pins (registers and SRAM clock pins, in
``func``), the late arrival at one less the early arrival at the other
less the late less early arrival at their last common pin. ``rck_ram`` and
``rck_flash`` are counted the same way. The report fails where a
``clk_mem`` figure is over 0.6 ns or an rck figure over 0.5 ns at either
corner.

Measured on S13's final database (the clean build of commit
``1251695``, sign-off SPEF of each corner), with the report of this
commit:

================================== ============ ============ =====
Quantity                           ss_100C_1v60 ff_n40C_1v95 Limit
================================== ============ ============ =====
clk_mem skew with variation        0.743 ns     0.277 ns     0.6
clk_mem spread of late arrivals    0.499 ns     0.194 ns     none
rck_ram skew with variation        0.102 ns     0.049 ns     0.5
rck_flash skew with variation      0.175 ns     0.078 ns     0.5
clk_mem insertion (latest late)    3.588 ns     1.270 ns     4.0
================================== ============ ============ =====

The worst pair at ss is the late arrival at
``u_cache.s2_addr_q[23]`` (cache region, 3.588 ns) against the early
arrival at ``u_ram_seq.line[9]`` (ramseq, 2.795 ns). The two paths share
only the port wire and the root mux; at its output
``u_clocks.u_mux_mem.u_cell/X`` the late and early arrivals differ by
0.050 ns, so the figure is 3.588 - 2.795 - 0.050 = 0.743 ns. At ff the
pair is the same cache register against the bank 0 SRAM pin
``u_bank0.u_way1_hi.u_macro/clk0`` (0.277 ns).

By pair of regions at ss, with the late side in the row's region and the
early side in the column's (ns):

========= ===== ===== ===== ===== ===== ====== ======== =====
Late      ports cache bank0 bank1 wbuf  ramseq flashseq free
========= ===== ===== ===== ===== ===== ====== ======== =====
ports     0.436 0.553 0.548 0.546 0.549 0.560  0.496    0.552
cache     0.728 0.627 0.731 0.729 0.732 0.743  0.679    0.735
bank0     0.424 0.432 0.294 0.425 0.428 0.439  0.375    0.431
bank1     0.462 0.469 0.465 0.319 0.465 0.477  0.412    0.468
wbuf      0.504 0.512 0.507 0.505 0.414 0.519  0.455    0.511
ramseq    0.423 0.431 0.426 0.424 0.427 0.250  0.374    0.430
flashseq  0.486 0.494 0.490 0.487 0.490 0.502  0.261    0.493
free      0.442 0.449 0.445 0.443 0.445 0.457  0.392    0.420
========= ===== ===== ===== ===== ===== ====== ======== =====

Every figure over the limit has the cache region on the late side, and
every one of them through a single group of cache registers at 3.57 to
3.59 ns (the stage-two address, the fill and invalidation state), 0.18 ns
after the next latest sinks of any region. Without that group the worst
pair would be a ports register against the same ramseq register,
0.560 ns. Pairs within one region share the path down to its gate and
come out lower (the diagonal).

Insertion. The arrivals in the clock report's files already carry the
SDC's 5% late derate: at the latest register the timer reads 3.4174 ns
with the derates set to 1.0 and 3.5883 ns with the SDC's, 1.05 times as
much. The clock report of releases 1.2 and 2.0 multiplied that late
arrival by 1.05 once more, so its insertion (3.768 ns for S13, 3.876 ns
for S11) carried 10.25% over the nominal delay, and its former "skew with
variation" (1.050 ns for S13) applied both derates twice. From this
commit the insertion is the latest late arrival as timed, 3.588 ns for
S13, against the same 4.0 ns limit.

The timer's own reports. ``make clock-pair`` reads the worst pair of each
corner from the clock report, loads the layout at that corner with the
SDC and the sign-off SPEF, and prints ``report_arrival`` at the late pin,
the early pin and the common pin. On S13 at ss::

    report_arrival u_cache.s2_addr_q[23]$_DFFE_PP0P_/CLK
    (clk_mem ^) r 3.2465:3.5883 f ---:---
    report_arrival u_ram_seq.line[9]$_DFFE_PP0P_/CLK
    (clk_mem ^) r 2.7949:3.0891 f ---:---
    report_arrival u_clocks.u_mux_mem.u_cell/X
    (clk_mem ^) r 0.4785:0.5288 f ---:---
    CLOCK-PAIR slow: 3.5883 late less 2.7949 early less (0.5288 less 0.4785) at the common pin = 0.7431 ns; clock report 0.743 ns
    CLOCK-PAIR slow agrees
    CLOCK-PAIR fast: 1.2702 late less 0.9739 early less (0.2010 less 0.1819) at the common pin = 0.2772 ns; clock report 0.277 ns
    CLOCK-PAIR fast agrees

Checks seen to fail on bad inputs:

- The clock report on S13's own layout fails on the skew with variation at
  ss (0.743 ns), the only miss among its checks.
- ``tests/test_clock_report.py`` runs the report on the measured case in
  ``tests/cases/clock_report`` with one ramseq register's early arrival
  moved 0.6 ns earlier (fails at 0.670 ns; the pair within ramseq, which
  shares the leaf, gives 0.500 ns), with an ``rck_ram`` register moved
  0.5 ns earlier (fails at 0.520 ns), with a tree that has lost a leaf
  buffer (fails: four output pins and two registers hang from no clock
  port) and without the fast corner's tree (fails: no measurement).
- ``make clock-pair`` given a report whose ss figure was edited to
  0.700 ns stops with "the timer gives 0.7431 ns, the clock report
  0.700 ns".

The figure stands in ``tb/pending`` as ``clk_mem_skew_variation`` until a
layout meets it.
