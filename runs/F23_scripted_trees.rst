.. ============================================================================
.. F23_scripted_trees.rst    Runs F23 to F31: clock model and shallow trees
.. ============================================================================

===========================================
Runs F23 to F31: Clock Model, Shallow Trees
===========================================

1 Estimate against extraction
=============================

Run S10's tree stage put the latest ``clk_mem`` sink at 4.40 ns at
ss_100C_1v60 on placement estimates, and sign-off's extraction of the same
tree put it at 5.16 ns. The stage table of ``make clock_path`` on S10's
final database, once on the estimate and once on the views' slow SPEF, shows
where the difference lies on the path to the cache's latest register.

=============================== ============== ========== ==========
Stage (S10, cache)              Cell           Estimate   Extracted
=============================== ============== ========== ==========
port wire                                      0.054      0.057
root mux                        mux2_8         0.497      0.642
trunk station 1                 clkbuf_16      0.456      0.617
trunk station 2                 clkbuf_16      0.367      0.452
cache tap buffer                clkbuf_16      0.345      0.409
gate                            sdlclkp_4      0.413      0.448
five tree levels                clkbuf_16      2.269      2.537
latest sink                                    4.401      5.163
=============================== ============== ========== ==========

Every wire on the way costs 0.003 to 0.03 ns on either reading. The
difference is in the cells, whose loads are larger in the extraction. Over
all ``clk_mem`` nets of S10 the extracted wire capacitance is 1.30 times the
estimate at ss on the leaf nets, 1.34 on the tree nets, 1.15 on the tree
builder's spaced nets and 1.51 on the double-width trunk, and 1.00, 1.04,
0.91 and 1.15 at ff. The estimate thus follows the fast extraction (the
kit's minimum rules) and misses the slow one (maximum rules). Layers are not
the cause: the nets above the leaves lay mostly on met3 and met4. With every
layer's capacitance raised by 1.30 at the slow corner, the estimate of
S10's final layout reads the cache's latest sink at 4.80 ns; the rest of
the gap (0.36 ns) lies in the double-width trunk, whose wider wire adds
capacitance where its lower resistance gains nothing.

2 Structure
===========

The trunk became nine head buffers beside the root mux, one per tap, and the
trees below the gates are built by ``flow/tree.py`` (specification section
7.1): leaves of 24 sinks in a 160 um box, mids of 8, and at most four roots
beside the gate, three levels for the largest regions where the tree builder
had five. The trunk lost its double width. The structure was reviewed before
run F23 (design review section 3, K1 to K9).

3 Global route
==============

The first routes of the new trees failed global routing by a few gcells,
mostly at the mouths of the channels beside the small SRAM column.

==== ================================================================ =========
Run  Change                                                           Congested
==== ================================================================ =========
F23  clock nets above the leaves on met3 to met5, all spaced          12
F24  the same on met4 and met5                                        10
F25  tree buffers 25 um clear of the macros, heads 40 um off the mux  4
F26  met1 room cut in the channels (cuts, does not add: reverted)     187
F27  spacing on the trunk and gate outputs only, met3 to met5         2
F28  100 rounds of rip-up instead of ending early                     0
F29  no balance within trees                                          2
F30  channel points leave by the clear side; bank 1 came 0.17 ns      1
     later on the estimate and set the tap target (reverted)
F31  no repeater on bank 1's branch, met1 reserve 0.25 instead of 0.3 0
==== ================================================================ =========

The full congestion reports named data wires of the tag SRAMs in those
gcells. The spaced clock wires on met3 to met5 pushed them down to met1 in
the 51 um channels, and tree buffers placed at SRAM clock pins stood in the
channel mouths. Spacing only the trunk and the gate outputs brought the
demand back to S10's (met1 124,066 against 124,151 tracks), and the router's
early end had left two gcells exactly full. The remaining one-track misses
moved from run to run among the channel mouths and the corner of the tag
SRAM (F29, F30), where few cells need met1 for pin access, so the met1
reserve went from 0.3 to 0.25.

4 Balance within trees
======================

Run F28 balanced each tree at the tree stage, with delay cells in front of
mids whose sinks came early on the estimate. On the extracted wires the
padded mids then carried the latest sinks (3.78 ns against 3.61 ns
predicted), while both banks, whose long root nets the estimate reads
heavy, came 0.15 to 0.3 ns early. The first ECO round then gave 205 bank
pins a buffer each, one trial at a time. F29 leaves the trees as built and
balances in the ECO on the extracted wires, a whole subtree at a time.

5 Result
========

Run F31 is the layout that the sign-off run of section 6 rebuilds. Its
tree stage predicted the latest sink at 3.546 ns at ss, and the extracted
final layout has it at 3.692 ns: every region lies within 0.15 ns of its
prediction.

========== ========== ========== ==========
Region     Tree stage Extracted  Difference
========== ========== ========== ==========
ports      3.406      3.554      0.148
cache      3.546      3.692      0.145
bank0      3.319      3.403      0.084
bank1      3.361      3.409      0.048
wbuf       3.397      3.530      0.134
ramseq     3.343      3.455      0.112
flashseq   3.289      3.362      0.073
free       3.382      3.493      0.111
free_south 3.385      3.459      0.074
========== ========== ========== ==========

The path to the latest sink, the cache's, is listed below, extracted at
ss, against S10's.

=================================== ================ ================
Stage                               S10              F31
=================================== ================ ================
port wire                           0.057            0.062
root mux                            0.642            0.480
trunk to the gate                   1.478 (3 cells)  0.641 (1 cell)
gate                                0.448            0.508
tree below the gate                 2.537 (5 levels) 2.000 (3 levels)
latest sink                         5.163            3.692
=================================== ================ ================

The first ECO round read 2.835 to 3.690 ns on the routed wires, delayed 20
subtrees (both bank gates, a bank root, three free_south leaves and 14 wbuf
leaves) with 20 cells and three single pins, and ended with the sinks at
3.198 to 3.692 ns. The route stage and the ECO's last round read:

========== ======== ======== ======== ========
Stage      ss setup ss hold  ff setup ff hold
========== ======== ======== ======== ========
route      +0.152   +0.308   +2.490   +0.027
ECO, final +0.119   +0.651   +2.362   +0.182
========== ======== ======== ======== ========

6 Sign-off
==========

Run S11 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of
commit ``3b891a9`` with an empty build folder. It rebuilt F31's layout cell
for cell (the same ECO edits) and ended, after 37.4 minutes:

::

    SIGNOFF PASS sunchales_xip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: every step passed

Its clock report has, among its checks:

::

    pass  slow: clk_mem insertion 3.876 ns <= 4.0 ns (latest late arrival 3.692 ns, 5% variation added)
    pass  slow: clk_mem skew across regions 0.494 ns <= 0.6 ns
    info  slow: clk_mem skew with on-chip variation 1.025 ns (latest late less earliest early)
    pass  fast: clk_mem insertion 1.360 ns <= 4.0 ns (latest late arrival 1.296 ns, 5% variation added)
    info  slow: mean clk_mem arrival at the registers 3.237 ns, -0.563 ns from the neighbor's clock at 3.8 ns

Sign-off's figures of S11 against S10 are listed below.

=============================== ========== ==========
Figure                          S10        S11
=============================== ========== ==========
func setup ss / tt / ff (ns)    +0.094 /   +0.276 /
                                +1.961 /   +1.972 /
                                +2.431     +2.439
func hold ss / tt / ff (ns)     +0.656 /   +0.619 /
                                +0.317 /   +0.300 /
                                +0.176     +0.176
shift setup ss (ns)             +0.564     +0.812
clock-pin slew at tt (ps)       120.8      139.8
clock_skew figure (ns)          0.794      1.025
port skew figure (ns)           0.199      0.511
power (mW)                      193.2      194.6
cells placed                    62,403     62,552
=============================== ========== ==========

The clock-pin slew rose with the scripted leaves (24 sinks in a 160 um box
against the tree builder's 200 um clusters) and keeps 10 ps to the limit.
Sign-off's ``clock_skew`` figure counts variation, and rose with the spread
of early arrivals; the project reads its skew limit as the spread of late
arrivals (specification, section 7.3). The port skew figure is now set
in shift mode, where the ``pclk`` root's registers come 0.51 ns after the
mean of the scan registers (limit 1.2 ns); in ``func`` the ``clk_mem`` port
registers lie within 0.174 ns of their mean at ss (limit 0.5 ns). Not run:
a second attempt at a different structure, which the result did not need.

