.. ============================================================================
.. H22_ready_and_clock_slew.rst    Layout of candidate 3 against its regressions
.. ============================================================================

==================================================
Layout of candidate 3 against its regressions
==================================================

Run S20 (run H21's layout of candidate 3, ``runs/H18_repairs_layout.rst``)
read worse than run S19 (candidate 2) in three figures: setup at ss
(-0.375 ns, 82 endpoints, against -0.044 ns at one), the clock-pin slew at
tt (159.2 ps on 23 pins against 155.6 ps; limit 150 ps) and the rows placed
(63.8% against 61.1%; placement density 62%). These runs read the cause of
each on H21's database and S20's sign-off files, change the flow, and lay
the design out anew. The RTL, the constraints and the bench are those of
candidate 3.

1 Causes
========

Setup at ss. The worst path of S20 starts at the block-ready flag
``u_clocks.u_rst_mem.u_sync.q`` and passes 13 buffers of the ``clk_mem``
reset's buffer tree (4.0 ns) before the read request and the lookup into
the bank 1 port gate enable. In the synthesized netlist the synchronizer's
output (the ``or2`` of ``released | scan_mode``) drives one net of 4,401
loads: 4,391 clear and preset pins and ten logic pins, among them the AHB
ports' ``ready`` terms (``ready`` is the port's ``rst_n`` in
``rtl/xip_ahb_port.sv``). The placement's design repair buffered that net
as one tree, with the logic pins at its leaves.

Clock-pin slew at tt. All 23 pins over 150 ps are the registers of one
leaf, ``free_leaf_8`` (port registers ``cap_haddr_q``, ``cap_match_q``,
``cap_valid_q`` and ``first_q`` of the data and system ports). The ECO
balance's first round had put a ``clkbuf_8`` in place of the leaf's
``clkbuf_16`` to delay it by 0.05 ns, a trial that held the sink slew to
0.22 ns at ss. A delay cell that the same round put in front of the sibling
leaf ``free_leaf_7`` then joined the root net ``free_root_0`` (0.21 pF,
some 500 um of wire), whose slew at ``free_leaf_8``'s input reached
0.33 ns, and the leaf's registers ended at 258 ps at ss on sign-off's
extraction (269 ps on the ECO's own) and 159.2 ps at tt. No later step
looked at register clock-pin slew. Over all register clock pins of S20, tt
reads 0.54 to 0.66 of ss; no pin at or under 0.22 ns at ss exceeds 150 ps
at tt.

Rows. The cell area grew in the ECO from 60.9% of the rows (route stage)
to 63.8%: its first round's setup repair started from -1.094 ns, most of
it on paths from the block-ready flag, and added 2,379 buffers and resized
1,674 cells.

2 Flow changes and runs
=======================

- Placement (``flow/place.tcl``, ``RESET_SPLIT_MIN``,
  ``RESET_SPLIT_BUFFER``): a net with 16 or more clear and preset pins and
  any other load hands those pins to a ``buf_8`` of their own before
  global placement, so that the design repair buffers the clear pins apart
  from the logic pins. Only the synchronizer's output qualifies (10 logic
  pins kept, 4,391 moved).
- ECO (``flow/eco_clock_slew.tcl``, called in every func round before the
  clock balance): every register clock pin over ``CTS_SINK_SLEW`` (0.22 ns
  at ss) on the round's extraction has its driver enlarged to the smallest
  larger ``clkbuf`` or ``sdlclkp`` that brings its register pins within,
  or split in two when it is a ``clkbuf_16`` leaf of
  ``ECO_CLOCK_SPLIT_MIN`` (8) sinks or more; a round that leaves such a pin
  calls for another.

H22 is ``make final`` with the placement change and a first version of
the ECO step that enlarged clock buffers only. Its route stage read
-0.222 ns of setup at ss on 10 endpoints of the write buffer (H21:
-1.091 ns on 135), and the ECO started from -0.247 ns (H21: -1.094 ns).
At the ECO's first extraction 280 register clock pins were over 0.22 ns:
125 under ``sdlclkp_4`` gates (up to 0.241 ns), 86 under ``sdlclkp_1``
gates (up to 0.260 ns) and 69 under ``clkbuf_16`` leaves (up to 0.246 ns,
``free_leaf_8`` among them), none of which that version could mend. To
read them at tt, the tt library was timed on the ECO's ss extraction: that
reads H21's ``free_leaf_8`` pins at 177.5 ps where sign-off read 159.2 ps,
and it read H22's worst pins (under ``sdlclkp_1`` gates of the write
buffer's drain registers) at 172.6 ps, some 155 ps by sign-off's measure.
H22 was stopped in the ECO's first round and the step was widened to gates
and split leaves.

H23 stopped in the ECO's first round: two ``sdlclkp_2`` that took the place
of ``sdlclkp_1`` gates overlapped tap cells, since the tree stage fixes
its gates in place and legalization moved only cells that are not. The
step now sets an enlarged cell that is fixed free to move.

H24 (``make final`` at ``218c2a3``) ran the five ECO rounds. The step
enlarged 19 drivers and split 3 leaves in the first round, and 5 and 1
drivers in the second and third; 125 pins stay over 0.22 ns at ss under
``sdlclkp_4`` gates (up to 0.243 ns), none of which reads over 150 ps at
tt. The first round's setup repair resized 101 cells and added no buffer;
its hold repair added 1,235 buffers. The ECO ended at +0.071 ns of setup
at ss and +0.184 ns of hold at ff, with no DRC marker, antenna violation
or wiring fault, and the rows hold 61.2% placed.

=============================== ========== ========== ==========
Figure                          H21        H24        Unit
=============================== ========== ========== ==========
route stage, setup at ss        -1.091     -0.222     ns
route stage, failing endpoints  135        10
ECO start, setup at ss          -1.094     -0.247     ns
ECO round 1, buffers (setup)    2,379      0
ECO round 1, hold buffers       not read   1,235
ECO end, setup at ss            -0.448     +0.071     ns
rows placed, route stage        60.9       60.4       %
rows placed, final              63.8       61.2       %
=============================== ========== ========== ==========

3 Sign-off of H24 (run S21)
===========================

S21 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=S21`` at
``218c2a3`` on H24's build. It ended::

    SIGNOFF PASS sunchales_xip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: failed: clock_report

Setup at ss +0.183 ns, tt +1.940 ns, ff +2.414 ns; hold +0.562, +0.314,
+0.182 ns; shift setup +1.345 ns (ss), hold +0.181 ns (ff); clock-pin slew
at tt 137.35 ps; power 106.11 mW; IR drop 0.117%; DRC 0; every SRAM port
gate enable met (worst setup +0.766 ns at ss, worst hold +0.483 ns at
ff); rows 61.2%; the gating proof passed. The clock report missed the
``clk_mem`` insertion (4.189 ns at ss, S20 4.029 ns) and the skew with
on-chip variation (0.811 ns at ss, S20 0.789 ns): the latest sinks lie in
the cache below the root ``cache_root_0``, which the balance's first round
had made a ``clkbuf_8`` (from ``clkbuf_16``) to delay its subtree; routed,
its net carries 0.87 ns of slew at ss, and the balance cells of the first
round below it (``clock_eco_tree_19``, ``_21``, ``_68``) came out later
than their trials. The second round's trim of late cells considered only
the cells that the balance had put in, not the tree buffers it had made
smaller, and nothing trimmed after the second round.

4 The clk_mem trim (runs H25 and H26)
=====================================

H25 kept the flow of ``218c2a3`` and changed the balance: its trim of
late cells also gave back their own size to the tree buffers that an
earlier round had made smaller, and a third clock round only trimmed. The
second round's trim restored ``cache_root_0`` and 40 other cells, but its
new balance cells came out later again (latest sink 4.266 ns by the ECO's
extraction at the start of the third round), the third round's trim
reached 4.066 ns before fill, the register clock-pin slew under
``sdlclkp_4`` gates rose to 0.315 ns at ss, and the ECO stopped on one
wiring fault. The change was not kept.

H26 is ``make final`` at ``385fcf2``, which adds a stage after the func
ECO (``flow/eco_trim.tcl`` with ``flow/eco_clock_trim.tcl``, run first on
a copy of H24's ECO database with the same result). Its stages up to the
func ECO were built anew at ``218c2a3`` and gave the same DEF as H24 (MD5
``e43d0ab7fb88...``). On the stage's extraction 167 sinks were past
4.0 ns (4.188 ns at ``u_cache.g_fill[1].data_q[22]``). The trim made
``cache_root_0`` a ``clkbuf_16`` behind a ``clkbuf_2`` (its subtree from
3.852 to 4.188 ns to 3.675 to 4.014 ns in the trial; the ``clkbuf_16``
alone would have taken its earliest sink to 3.490 ns, before the block's
earliest of 3.658 ns) and ``wbuf_mid1_28`` a ``clkbuf_16``. Routed, the
sinks span 3.648 to 4.029 ns, with 24 past 4.0 ns, for which the second
round found no choice that keeps the earliest sink: the rest of the
cache root's spread (0.34 ns) is below ``clkbuf_16`` balance cells that
cannot be made faster. Setup at ss +0.120 ns and hold at ff +0.184 ns by
the stage's extraction, no DRC marker, antenna violation or wiring fault,
rows 61.2%; the final DEF had MD5 ``58cb421bc7f8...``.

S22, ``make signoff`` at ``385fcf2`` on H26's build, was stopped after its
electrical check failed: a hold buffer that the trim's second round put in
front of the output port ``ram_ck_en`` drove 100 fF with 1.838 ns of slew
at ss (1.063 ns at tt; limit 1.0 ns), since the stage repaired setup and
hold but not slew. The stage now starts each round's repairs with the
func ECO's design repair and ends with a round of design repair alone
where a pin is still over the SDC's own limits (``e56c3aa``).

H27 is ``make final`` at ``e56c3aa`` on H26's func ECO. The trim changed
the same two cells; the three rounds added 59 and 7 hold buffers and then
changed nothing, and no pin was over the SDC's limits, so no round of
design repair alone followed. By the stage's extraction the ``clk_mem``
sinks span 3.648 to 4.030 ns, setup at ss is +0.123 ns and hold at ff
+0.184 ns, with no DRC marker, antenna violation or wiring fault; the rows
hold 61.2%, and the final DEF has MD5 ``1dea17d4e95d...``.

5 Sign-off of H27 (run S23)
===========================

S23 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=S23`` at
``e56c3aa`` on H27's build. It ended::

    SIGNOFF PASS sunchales_xip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: failed: clock_report

The clock report missed the ``clk_mem`` insertion (4.030 ns at ss, at
``u_cache.g_fill[1].data_q[22]``) and the skew with on-chip variation
(0.656 ns at ss: late ``u_wbuf.g_entry[50].mask_q[2]`` 4.009 ns, early
``u_cache.plru_q[447]`` 3.301 ns). The gating proof, the floorplan check,
the scan shift (8 chains flush), the four-state reset check, the
abstract's pins and the power table passed or were written. The figures
against the runs before:

================================== ========== ========== ========== ========== ==========
Figure                             S19        S20        S21        S23        Limit
================================== ========== ========== ========== ========== ==========
setup, func, ss (ns)               -0.044     -0.375     +0.183     +0.185     0
setup, func, tt / ff (ns)          +2.055 /   +2.092 /   +1.940 /   +1.935 /   0
                                   +2.491     +2.516     +2.414     +2.411
hold, func, ss / tt / ff (ns)      +0.567 /   +0.578 /   +0.562 /   +0.570 /   0
                                   +0.284 /   +0.296 /   +0.314 /   +0.314 /
                                   +0.164     +0.169     +0.182     +0.182
shift setup ss / hold ff (ns)      +1.186 /   +0.976 /   +1.345 /   +1.345 /   0
                                   +0.164     +0.169     +0.181     +0.182
SRAM port gate enables, worst      +0.624     -0.447     +0.766     +0.767     0
setup at ss (ns)
clock-pin slew at tt (ps)          155.6      159.2      137.4      137.4      150
clock-path slew at ss (ns)         1.034      0.892      0.864      0.822      1.0
clk_mem insertion, ss (ns)         4.355      4.029      4.189      4.030      4.0
clk_mem skew with variation,       1.018      0.789      0.811      0.656      0.6
ss (ns)
rows placed (%)                    61.1       63.8       61.2       61.2       62
power_mw                           107.30     108.41     106.11     106.14     120
IR drop (%)                        0.14       0.14       0.117      0.117      2
electrical check                   fail       pass       pass       pass
================================== ========== ========== ========== ========== ==========

Every SRAM port gate enable meets setup at ss (worst +0.767 ns at
``u_bank0.u_way1_hi.u_gate1``) and hold at ff (worst +0.483 ns at
``u_wbuf.u_data_lo.u_gate0``), the regional gate enables keep +0.484 ns of
setup at ss (the cache's) and the register-level ones +1.902 ns, with
+0.610 ns of hold at ff. DRC 0, LVS and antenna pass; the mutant run
killed 27 of 30 (the survivors 24, 27 and 28 of S20) and every control
mutant; coverage 99.46% of lines and 98.92% of branches. The layout
picture is ``H22_layout_S23.png``.

The insertion is 1 ps over S20's 4.029 ns and 30 ps over the limit. The
latest sinks lie below ``cache_root_0``, whose subtree spans 0.34 ns from
its earliest to its latest sink; its latest part hangs below ``clkbuf_16``
balance cells of the first ECO round that no faster cell can replace, and
a larger shift of the whole subtree would take its earliest sink before the
block's earliest and raise the skew. The skew with on-chip variation is
0.133 ns better than S20's and 0.056 ns over the limit.

6 CI's layout (run H28)
=======================

``.ci/run`` passed from a fresh clone of ``d1db6aa`` with an empty
``HOME`` in 36.1 minutes. Its stages up to placement gave the same files
as H27's, but its tree stage did not: the tree planner ``flow/tree.py``
places each mid buffer at the weighted centre of its loads with Python's
built-in ``sum``, which adds floats with compensation from Python 3.12
on. CI runs the system's Python 3.13.5 and H27 was built with Python
3.11.7, and three plans (cache, ports and write buffer) differ by 0.01 um
in some mid buffers (``cache_mid1_8`` at 940.77 against 940.78 um), so
legalization and everything after it differ. On CI's layout (H28, final
DEF MD5 ``fe981ec6c236...``) the func ECO ended at +0.110 ns of setup at
ss and +0.156 ns of hold at ff, the trim stage took the latest sink from
4.253 to 4.092 ns with 21 sinks still past 4.0 ns, and the rows hold
61.4%. H28 was not signed off.
