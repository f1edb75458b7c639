.. ============================================================================
.. W1_sram_port_gates.rst    Runs B1, W1 to W8 and S13: release 2.0
.. ============================================================================

===========================================
Runs B1, W1 to W8 and S13: SRAM port clocks
===========================================

Release 2.0 clocks each SRAM port only in cycles in which it is selected
(specification, section 19). Run B1 builds release 1.2's sources through
the flow as the baseline that the review asked for (design review, finding
P2). Runs W1 to W8 are full flows of release 2.0 from synthesis, and S13 is
the clean-checkout ``make signoff``. The commit messages of this work name
runs W1 to W3 R1 to R3, names that the run table gives to earlier runs.

1 Baseline and first layout
===========================

B1 (commit ``61dadae``) is release 1.2's RTL with ECO 1 folded in, through
the flow of that commit. W1 (commit ``f6f8654``) adds the 24 port gates, the
tree plan that hangs each gate on the level above the leaves and a buffer
behind each gate that stands more than 100 um from its pin. Both were read
with ``signoff run --only slack,power,clocks``, the clock report,
``make sram-timing`` and ``make power-table``.

=============================================== =========== ===========
Figure                                          B1          W1
=============================================== =========== ===========
``power_mw``                                    195.51 mW   142.40 mW
SRAM clock pins                                 57.82 mW    6.80 mW
clock network (port gates)                      27.04 mW    24.61 mW
                                                            (0.09 mW)
setup / hold, sign-off's worst                  +0.068 /    +0.087 /
                                                +0.175 ns   +0.174 ns
``clk_mem`` insertion with 5% variation, ss     3.745 ns    3.704 ns
``clk_mem`` skew, ss / ff                       0.488 /     0.495 /
                                                0.182 ns    0.252 ns
select into ``csb``, setup at ss                +0.63 ns    +0.97 ns
address into SRAM, setup at ss                  +0.33 ns    +0.23 ns
SRAM read data, setup at ss                     +0.70 ns    +1.09 ns
write data into SRAM, setup at ss               +0.64 ns    +0.13 ns
port gate enable, setup at ss / hold at ff      none        +0.82 /
                                                            +0.61 ns
=============================================== =========== ===========

The SRAM clock pins fell exactly to the derivation's 6.80 mW, and the clock
network lost 2.4 mW of leaf buffers that had driven the SRAM pins. The
rest of the block is unchanged within 0.4 mW. B1 shows that the new
synthesis and placement alone, without the gates, take the SRAM input
slack from S12's 0.90 ns (address) and 1.15 ns (write data) to 0.33 and
0.64 ns. The gates move the SRAM clocks by up to 0.3 ns either way, which
gives read data and selects slack and takes it from the address and write
data.

Both layouts derived the core width from the new cell area, and came out
1.84 um narrower than release 1.2's. ``make lef-compare`` found 570 rows of
W1's abstract that differ from release 1.2's, the outline, the pins that
follow it and the met5 supply shapes. The floorplan now holds release 1.2's
core width (``CORE_WIDTH``).

2 Far port gates
================

The four bank port-0 pins at the core's corners have the nearest row about
390 um away, and their gates drive them through a ``clkbuf_16`` (design
review, finding P1). W1 hung these gates with the others on the level above
the leaves, and the tree stage predicted them as the block's latest sinks,
3.632 ns, 0.58 ns after their region's mean. W2 (commit ``26da755``) hung
them on the regional gate's output. That put about 1,000 um of wire on each
bank gate's output, the bank taps came about 1 ns later, and the tap
balance delayed every other tap as much::

    bank0           2.582       1.496         0.266      1
    bank1           2.840       1.544         0.000      0
    predicted clk_mem latest sink 4.624 ns at slow

W2 was stopped in its ECO stage. W3 (commit ``8a62c6e``) went back to W1's
plan on release 1.2's outline and predicted 3.856 ns. The path to its
latest sink showed the cause::

    bank1,5,bank1_root_118500,sky130_fd_sc_hd__clkbuf_16,A,2.0698,2.8691,0.1265,bank1_root_1_clock17207,8
    bank1,6,u_bank1.u_way0_lo.u_gate0.u_cell,sky130_fd_sc_hd__sdlclkp_4,CLK,2.9433,3.5267,0.8061,u_bank1.u_way0_lo._034_,1
    bank1,7,port_buffer_218247,sky130_fd_sc_hd__clkbuf_16,A,3.5271,3.8401,0.1021,port_buffer_2_clock16954,1

The root's net spanned the bank to reach the port gates, and the far gate
saw 0.81 ns of input slew. From W4 (commit ``ad1f910``) each far gate takes a
top-level buffer of its own beside the regional gate, in place of a root
and a leaf. W4 predicted 3.469 ns, with every region within 0.48 ns of its
mean.

3 Global routing
================

W3 stopped at global routing with one gcell a track short at the mouth of
the strip between the south small SRAM and the core edge, where the
placer had put cache logic under the macro. W4 blocked that strip and the
north one like the channels, and stopped with four gcells a track short at
bank 0's channel mouths, at (683 to 704, 1331 to 1345) and (697 to 704,
883 to 890) um, with "all have free tracks". W4's port-1 gates of bank 0 stood
in the read channels beside those mouths, and each brings its clock,
enable and tie nets into the channel where release 1.2 had brought one leaf
net. From W5 (commit ``5ab8985``) a gate stands outside the channels where a
row there lies within 60 um of its pin.
W5 left four gcells along bank 0's east edge one track over the capacity
that global routing holds back for detailed routing, all with free tracks.
The nets there are the APB read data and ``pclk`` wiring that passes
between bank 0 and the logic column, with one far gate's clock. A
global route of W5's tree database alone, with 0.2 of met1 held back in
place of 0.25, left none; holding back less of met2 as well left one. From
W6 (commit ``2c1bca3``) 0.2 of met1 is held back.

4 Placement of the ports
========================

W6 routed without overflow and without a router violation, but its ECO
stage ended with 31 setup misses at ss, the worst at the data port's
response flops from the AHB address inputs::

    ss      setup     -0.367     -3.396       31
    setup/func/ss_100C_1v60      -0.367 ns fails

Global placement had put the write buffer in the north band, where the
plan has the ports, and the ports unit in the middle of the logic column,
so the address-phase paths ran from the north pins to the middle. The mean
places of the units after placement show the swap:

============ ============= ============= =============
Unit         B1 x, y (um)  W6 x, y (um)  W7 x, y (um)
============ ============= ============= =============
u_port_d     1053, 1377    1013, 1122    1078, 1363
u_remap_d    1023, 1620    979, 604      993, 1574
u_regs       874, 1491     882, 664      904, 1464
u_wbuf       932, 894      927, 1414     924, 826
u_cache      1000, 232     998, 222      996, 256
============ ============= ============= =============

Without the strip blockages of W4 the placer put the ports in the middle
too (a placement-only trial). W7 held the ports unit in a box of its band
during global placement (``PLACE_REGIONS = ports``), at the box density of
72%, which put every unit back in its band, but global routing then left 24
gcells over in the box, as run F11 had seen with three boxes.

Five placement trials followed in scratch checkouts, each judged at global
routing. A box for the write buffer alone (58%) left 315 gcells over, and
boxes for the ports unit at 58% and 65% left 976 and 290; a box for the
ports and remappers alone overflowed 7,242 gcell edges. W8 (commit
``1251695``) keeps the ports' box of W7 for global placement and, once the
boxes are gone, runs an incremental global placement without them, which
spreads the cells at the design's density from where the boxes left them.
The units kept their bands (ports at 1054, 1422 um, remappers at 1624 um,
the write buffer at 853 um), the tree stage predicted 3.472 ns, global
routing ended with no gcell over and the lowest demand of these runs
(512,609 of 1,218,863 tracks), and the ECO closed::

    ss      setup      0.114      0.000        0
    ss      hold       0.681      0.000        0
    ff      setup      2.493      0.000        0
    ff      hold       0.182      0.000        0

A sixth trial with the incremental pass also routability-driven gave the
same placement and was stopped.

5 Sign-off
==========

S13 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=S13`` from a fresh
clone of commit ``1251695`` with an empty build folder. It took 34.0 minutes
with CI running beside it, and ended::

    SIGNOFF PASS sunchales_xip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: every step passed

The project's checks in it: all 8 scan chains flush with their exact
lengths (1,211 or 1,212 flops), the four-state reset check passed, every
clock check passed, the floorplan and scan targets passed (56.1% at the
start of placement, 58.4% placed), and ``make lef-compare`` found the
outline, 557 pins and 656 pin shapes equal to release 1.2's. The tables
that it wrote from the clock report and the power run were generated in
the clone with only ``runs/signoff.csv`` changed by the record, which is
why their header names the checkout ``1251695-dirty``. CI (``.ci/run``)
passed from a fresh clone of ``1251695`` with an empty ``HOME`` in 27.6
minutes beside S13, its flow to the final layout taking 20.1 minutes of it.

The targets of the job are listed below against run S12, the sign-off of
release 1.2.

============================================== ====================== ======================
Target                                         Release 1.2 (S12)      Release 2.0 (S13)
============================================== ====================== ======================
sign-off checks                                29 passed              29 passed
setup, func, ss / tt / ff (ns)                 +0.253 / +1.968 /      +0.171 / +2.152 /
                                               +2.437                 +2.562
hold, func, ss / tt / ff (ns)                  +0.619 / +0.300 /      +0.664 / +0.313 /
                                               +0.176                 +0.175
setup and hold, shift (ns)                     +0.812 (ss), +0.176    +1.321 (ss), +0.180
                                               (ff)                   (ff)
TNS, every mode and corner                     0                      0
``clk_mem`` insertion with 5% variation        3.876 / 1.360 ns       3.768 / 1.334 ns
(ss / ff)
``clk_mem`` skew (ss / ff)                     0.494 / 0.175 ns       0.499 / 0.194 ns
rck skew at ss (ram / flash)                   0.083 / 0.066 ns       0.037 / 0.101 ns
flops behind a regional gate                   97.4%                  97.4%
regional gate enables, both corners            met                    met
port gate enables, setup ss / hold ff          none                   +0.945 / +0.556 ns
clock-pin slew at tt                           139.8 ps               147.3 ps
clock-network slew against 1.0 ns (ss / ff)    0.752 / 0.327 ns       0.666 / 0.274 ns
global routing overflow, router, deck          0, 0, 0                0, 0, 0
LVS, antenna                                   passed                 passed
static IR drop                                 0.18% (3.25 mV)        0.11% (1.9 mV)
mutants caught (control)                       93.3% (100%)           93.3% (100%)
coverage, lines and branches                   99.46%, 98.91%         99.46%, 98.91%
routed netlist against the RTL                 proved                 proved (CI)
scan chains                                    8, all flush           8, all flush
four-state reset check                         passed                 passed
floorplan and scan targets                     passed                 passed
abstract's outline and pins                    reference              equal
``power_mw`` (goal 150 mW)                     194.6 mW               142.2 mW
read hits and writes per kilocycle             750 and 1,000          750 and 1,000
hit latency, write accept, fill stream         4, 1, 8 cycles         4, 1, 8 cycles
synthesized and placed cells                   65,423, 62,565         64,764, 62,818
cell area                                      0.610 mm2              0.613 mm2
============================================== ====================== ======================

Two figures come close to their limits. The clock-pin slew at tt is 147.3
ps against 150 ps, and the lookup address into the bank macros' port 1
keeps +0.17 ns at ss, below the plan's budget of +0.6 ns but within
sign-off's timing (specification, section 19.6). Two mutants survive, as
in release 1.2: the cache busy flag held set, which the gate enable check
catches (a hand-made copy of the mutant on release 2.0's RTL failed both
gate runs at their first idle window), and the data-port retry response.

After the record was committed (``c5fa165``), ``signoff run
signoff/sunchales_xip.toml --release`` on S13's build took 22.6 minutes and
ended::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sunchales_xip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 2.0 is declared on commit ``1251695``. The clock table and the power
tables in ``doc/`` were written again from S13's build in the clean
checkout of ``c5fa165`` (``make clock_table`` and ``make power-table``),
with the same content as the tables of the sign-off run.

The project's new checks were each seen to fail on a bad input: the
abstract comparison, the power table and the clock report's port gate
checks by their tests in ``tests/`` (a moved pin, a taller outline, a
missing input, a sum that does not close, 23 and 25 gates, a negative
enable slack), the gate enable check on a port held open, and ``make
sram-timing`` on a missing SPEF (``SRAM-TIMING FAIL no parasitics``, exit
2). Its check for a count of port gates other than 24 has not been run on
a bad input. On W1's layout its first version, which took a gate whose
first load was an SRAM clock pin, found 15 of the 24 gates: the 4 that
drive a buffer and 5 more whose first load was some other pin, which was
not looked into. Commit ``b5beb7b`` says that those 5 had an antenna diode
there, which was not checked. The report now finds the gates by name.

Not run: ``make views-check`` on release 2.0's views, and a top-level read
of its LEF or GDS.
