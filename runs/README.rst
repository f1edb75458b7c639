.. ============================================================================
.. README.rst    Table of runs
.. ============================================================================

====
Runs
====

Each run that decided something has a record in this folder. The table
lists every run with the stage it reached. Timing is clk_mem at
ss_100C_1v60 with 5% derates, hold is the worst hold slack at the corner
where it was read ((sh) marks shift mode), overflow is the global route's
in tracks, and area is standard-cell area. Runs R3 and R4 are timed by the
sign-off command with ``--only``, S1 to S4 are whole sign-off runs, and the
ECO figures of R2, R5, R6 and R7 are the flow's own. The area of R5 to R7 is
the flow's count after placement; that of S2 to S4 is sign-off's cell area
of the final layout.

=== ======= ============ ======== ======== =========== ======== ======== ==========
Run RTL     Stage        WNS (ns) TNS (ns) Hold (ns)   Overflow DRC      Area (mm2)
=== ======= ============ ======== ======== =========== ======== ======== ==========
P1  a3c6b83 placement    -2.458   -163.380 +0.18       not run  not run  0.588
P2  f4b18ab placement    -1.603   -17.443  not read    not run  not run  0.609
P3  d65b2ac placement    +0.308   0        +0.27       not run  not run  0.604
G1  236490c global route n/a      n/a      n/a         41,512   not run  0.606
C1  c39c579 clock tree   -0.037   -0.055   +0.121 (ff) not run  not run  0.663
R1  c39c579 global route n/a      n/a      n/a         295,798  not run  0.663
R2  c39c579 ECO, final   -0.100   -0.572   +0.179 (ff) 0        0        0.597
R3  c39c579 ECO, final   -0.058   -0.165   -0.753 (sh) not kept 0        not read
R4  c39c579 ECO, final   +0.062   0        +0.174      247      0        not read
S1  c39c579 sign-off     pass     0        pass        247      0        not read
R5  b6b9e0d ECO, final   +0.101   0        +0.173 (ff) 44       0        0.596
S2  b6b9e0d sign-off     +0.018   0        +0.170 (ff) 44       0        0.632
R6  b6b9e0d ECO, final   +0.073   0        +0.175 (ff) 66       0        0.596
S3  b6b9e0d sign-off     +0.128   0        +0.174 (ff) 66       0        0.632
R7  b6b9e0d ECO, final   +0.070   0        +0.175 (ff) 66       0        0.596
S4  b6b9e0d sign-off     +0.132   0        +0.174 (ff) 66       0        0.632
F1  b6b9e0d clock tree   n/a      n/a      n/a         not run  not run  0.592
F2  b6b9e0d route        -5.760   -5.760   +0.074 (ff) 122      0        0.587
F3  0a41def route        -0.145   -0.742   +0.074 (ff) 131      0        0.596
F4  0a41def route        -0.262   -0.529   +0.067 (ff) 148      0        0.596
F5  0a41def route        -0.249   -0.952   +0.045 (ff) 202      0        0.596
F6  0a41def global route n/a      n/a      n/a         305      not run  0.596
F7  0a41def route        n/a      n/a      n/a         9        43       0.596
F8  0a41def route        -0.361   -1.160   +0.067 (ff) 89       0        0.596
F9  0a41def route        -0.127   -0.137   +0.046 (ff) 130      0        0.596
F11 0a41def global route n/a      n/a      n/a         2,913    stopped  0.596
F12 0a41def clock tree   n/a      n/a      n/a         not run  not run  0.585
F13 0a41def route        -0.131   -0.508   +0.051 (ff) 1        0        0.585
F14 0a41def ECO, final   +0.095   0        +0.176 (ff) 1        0        0.585
F15 0a41def route        n/a      n/a      n/a         3        not read 0.585
S5  0a41def sign-off     +0.042   0        +0.169 (ff) 1        2 (deck) 0.607
F16 0a41def ECO          +0.112   0        +0.181 (ff) 1        0        0.585
S6  0a41def sign-off     +0.143   0        +0.179 (ff) 1        3 (deck) 0.610
F17 0a41def route        n/a      n/a      n/a         not read 0        0.585
F18 0a41def ECO, final   +0.119   0        +0.182 (ff) not read 0        0.585
S7  0a41def sign-off     +0.119   0        +0.176 (ff) 0        1 (deck) 0.624
F19 0a41def global route n/a      n/a      n/a         0        not run  0.585
F20 0a41def ECO          -0.119   -0.222   +0.178 (ff) 0        0        0.585
F21 0a41def ECO, final   +0.093   0        +0.178 (ff) 0        0        0.585
S8  0a41def sign-off     +0.132   0        +0.176 (ff) 0        0 (deck) 0.607
S9  0a41def sign-off     +0.132   0        +0.176 (ff) 0        0 (deck) 0.607
F22 0a41def ECO, final   +0.117   0        +0.179 (ff) 0        0        0.585
S10 0a41def sign-off     +0.094   0        +0.176 (ff) 0        0 (deck) 0.607
F23 0a41def global route n/a      n/a      n/a         12       not run  not read
F24 0a41def global route n/a      n/a      n/a         10       not run  not read
F25 0a41def global route n/a      n/a      n/a         4        not run  not read
F26 0a41def global route n/a      n/a      n/a         187      not run  not read
F27 0a41def global route n/a      n/a      n/a         2        not run  not read
F28 0a41def ECO, stopped +0.042   0        +0.052 (ff) 0        0        not read
F29 0a41def global route n/a      n/a      n/a         2        not run  not read
F30 0a41def global route n/a      n/a      n/a         1        not run  not read
F31 0a41def ECO, final   +0.119   0        +0.182 (ff) 0        0        not read
S11 0a41def sign-off     +0.276   0        +0.176 (ff) 0        0 (deck) 0.610
E1  bad63f4 ECO 1, stop  n/a      n/a      n/a         n/a      n/a      not read
E2  bad63f4 ECO 1, stop  n/a      n/a      n/a         n/a      n/a      not read
E3  bad63f4 ECO 1, final +0.110   0        +0.182 (ff) n/a      0        not read
E4  bad63f4 ECO 1, final +0.075   0        +0.182 (ff) n/a      0        not read
E5  bad63f4 ECO 1, final +0.107   0        +0.182 (ff) n/a      0        not read
E6  bad63f4 ECO 1, final +0.116   0        +0.182 (ff) n/a      0        not read
E7  bad63f4 ECO 1, final +0.116   0        +0.182 (ff) n/a      0        not read
E8  bad63f4 ECO 1, final +0.096   0        +0.182 (ff) n/a      0        not read
S12 bad63f4 sign-off     +0.253   0        +0.176 (ff) 0        0 (deck) 0.610
B1  f740ca3 sign-off (p) +0.068   0        +0.175 (ff) 0        0        not read
W1  b67c3ec sign-off (p) +0.087   0        +0.174 (ff) 0        0        not read
W2  b67c3ec clock tree   n/a      n/a      n/a         not run  not run  not read
W3  b67c3ec global route n/a      n/a      n/a         1        not run  not read
W4  b67c3ec global route n/a      n/a      n/a         4        not run  not read
W5  b67c3ec global route n/a      n/a      n/a         4        not run  not read
W6  b67c3ec ECO, final   -0.367   -3.396   +0.184 (ff) 0        0        not read
W7  b67c3ec global route n/a      n/a      n/a         28       not run  not read
W8  b67c3ec ECO, final   +0.114   0        +0.182 (ff) 0        0        not read
S13 b67c3ec sign-off     +0.171   0        +0.175 (ff) 0        0 (deck) 0.613
V1  b67c3ec ECO, stopped n/a      n/a      n/a         0        not run  not read
V2  b67c3ec sign-off (p) +0.096   0        +0.172 (ff) 0        0        not read
V3  b67c3ec ECO, final   +0.186   0        +0.180 (ff) 0        0        not read
V4  b67c3ec ECO, stopped n/a      n/a      n/a         0        not run  not read
S14 b67c3ec sign-off     +0.050   0        +0.171 (ff) 0        0 (deck) 0.615
S15 b67c3ec sign-off     +0.050   0        +0.171 (ff) 0        0 (deck) 0.615
H1  7211b07 clock tree   n/a      n/a      n/a         not run  not run  not read
H2  7211b07 clock tree   n/a      n/a      n/a         not run  not run  not read
H3  7211b07 clock tree   n/a      n/a      n/a         not run  not run  not read
H4  7211b07 clock tree   n/a      n/a      n/a         not run  not run  not read
H5  7211b07 clock tree   n/a      n/a      n/a         not run  not run  not read
H6  7211b07 clock tree   n/a      n/a      n/a         not run  not run  not read
H7  7211b07 ECO, stopped -1.938   -2.824   +0.121 (ff) 0        0        not read
H8  7211b07 ECO, stopped -0.003   -0.003   +0.064 (ff) 0        0        not read
H9  7211b07 ECO, failed  -0.810   -2.130   +0.168 (ff) 0        0        not read
H10 7211b07 clock tree   n/a      n/a      n/a         not run  not run  not read
S16 7211b07 synthesis    n/a      n/a      n/a         not run  not run  not read
S17 7211b07 sign-off     +0.089   0        +0.183 (ff) 0        0 (deck) 0.641
H11 7211b07 ECO, final   +0.071   0        +0.176 (ff) 0        0        not read
H12 7211b07 ECO, stopped n/a      n/a      n/a         0        not read not read
H13 cfe836f route        n/a      n/a      n/a         49       not run  not read
H14 cfe836f ECO, failed  n/a      n/a      +0.060 (ff) 0        31       not read
H15 cfe836f ECO, failed  n/a      n/a      +0.060 (ff) 0        20       not read
H16 cfe836f ECO, stopped n/a      n/a      +0.060 (ff) 0        not read not read
S18 cfe836f ECO, stopped n/a      n/a      +0.060 (ff) 0        88       not read
S19 cfe836f sign-off     -0.044   -0.044   +0.164 (ff) 0        0 (deck) 0.642
H17 cfe836f equivalence  n/a      n/a      n/a         n/a      n/a      n/a
H18 1b06790 ECO, failed  -4.272   -163.9   +0.050 (ff) 0        1,687    not read
H19 1b06790 ECO, failed  -3.267   -141.2   +0.050 (ff) 0        1,787    not read
H20 1b06790 ECO, failed  -5.120   -106.0   +0.097 (ff) 0        3,968    not read
P4  1b06790 placement    not read not read not read    not run  not run  not read
P5  1b06790 placement    not read not read not read    not run  not run  not read
P6  1b06790 placement    +0.84    0        +0.27       not run  not run  not read
H21 1b06790 ECO, final   -0.448   -23.260  +0.174 (ff) 0        0        not read
S20 1b06790 sign-off     -0.375   -13.91   +0.169 (ff) 0        0 (deck) 0.671
H22 1b06790 ECO, stopped -0.247   -1.674   +0.028 (ff) 0        not read not read
H23 1b06790 ECO, failed  -0.247   -1.674   +0.028 (ff) 0        not read not read
H24 1b06790 ECO, final   +0.071   0        +0.184 (ff) 0        0        not read
S21 1b06790 sign-off     +0.183   0        +0.181 (sh) 0        0 (deck) 0.643
H25 1b06790 ECO, failed  +0.072   0        +0.163 (ff) 0        0        not read
H26 1b06790 trim, final  +0.120   0        +0.184 (ff) 0        0        not read
S22 1b06790 sign-off     not read not read not read    0        not run  not read
H27 1b06790 trim, final  +0.123   0        +0.184 (ff) 0        0        not read
S23 1b06790 sign-off     +0.185   0        +0.182 (ff) 0        0 (deck) 0.643
H28 1b06790 trim, final  +0.110   0        +0.156 (ff) 0        0        not read
=== ======= ============ ======== ======== =========== ======== ======== ==========

Runs F1 to F18 are on the 55% floorplan; their WNS and TNS are the route
stage's own figures before the ECO (F14, F16 and F18 after it), and their
area is the flow's count after placement. Run F10 was judged at the tree
stage alone (record F1_outline_55.rst). F19 to F22 rebuilt the layout with
the small-hole stage and the clock balance in the ECO; their figures are the
ECO's own (F19 stopped on an old congestion report, F22 had larger tree
leaves). F23 to F31 built the clock structure of head buffers and scripted trees;
their overflow column counts the gcells that global routing left full or
over, F28's figures are the route stage's (its ECO was stopped by hand) and
F31's the ECO's last round. S5 to S11 are whole
clean-checkout ``make signoff`` runs (records S5_release_signoff.rst,
S8_holes_and_skew.rst and F23_scripted_trees.rst); their area is sign-off's
cell area of the final layout and their DRC count is the deck's.

E1 to E8 are runs of ECO 1's layout stage on release 1.1's final layout;
their timing is the flow's own extraction, E1 and E2 stopped before
routing, and the overflow column does not apply, since only the touched
nets are routed again. S12 is the clean-checkout ``make signoff`` of both
configurations, and its row gives ECO 1's figures (release 1.1's repeated
S11's). Their RTL is the patched copy, whose patch first landed in
``bad63f4``.

B1 is release 1.2's sources through the flow of release 2.0's plan, and W1
to W8 are full flows of release 2.0 from synthesis; (p) marks a sign-off
run with ``--only slack,power,clocks``. The timing of W6 and W8 is the
flow's own extraction, and their overflow column and those of W3 to W7
count tracks over global routing's held-back capacity. S13 is the
clean-checkout ``make signoff`` of release 2.0. V1 to V4 are full flows
of release 2.1's clock balance from synthesis (V2 read with ``--only
slack,electrical,clocks``, V3 with the flow's own extraction), V1 and V4
stopped in the ECO; S14 and S15 are clean-checkout ``make signoff`` runs,
and S14 failed sign-off on one antenna. H1 to H6 and H10 built the
register-level gates of release 2.2 through the tree stage and were judged
there; H7 to H9 are full flows whose figures are the ECO's own (H7 after its
first round, H8 in its first round, H9 at its end, where it failed on
setup), and H11 is S17's routed layout through the ECO with release 2.1's
balance window. S16 was stopped at synthesis, and S17 is the
clean-checkout ``make signoff`` of the release 2.2 candidate, which failed
sign-off on the RTL register check. The ``sunchales_xip_eco1``
rows of ``signoff.csv`` are run S12's for release 1.2, whose configuration
stands at commit ``cec1e77``.

The records are P1_first_placement.rst (run P1), P2_rtl_restructure.rst
(runs P2 and P3), G1_first_global_route.rst (run G1), C1_clock_regions.rst
(run C1), R1_regions_route.rst (runs R1 and R2), R3_shift_and_ports.rst
(runs R3 to R7), S1_full_signoff.rst (runs S1 to S4) and
X1_reset_check.rst (the four-state reset check), F1_outline_55.rst (runs F1
to F18), S5_release_signoff.rst (runs S5 to S7), S8_holes_and_skew.rst
(runs F19 to F22 and S8 to S10), F23_scripted_trees.rst (runs F23 to F31
and S11), M2_port_retry_mutant.rst (the data-port retry mutant's
equivalence runs), E1_cache_inv_eco.rst (runs E1 to E8 and S12) and
W1_sram_port_gates.rst (runs B1, W1 to W8 and S13) and
V1_skew_variation.rst (runs V1 to V4, S14 and S15) and
H1_register_gates.rst (runs H1 to H11, S16 and S17) and
H12_balance_edits.rst (runs H12 to H16, S18 and S19; H14 to S18 stopped or
failed in the ECO's first round, whose hold column is the ECO's own figure
before it, and their DRC column the router's markers left) and
H17_routed_equivalence.rst (run H17, the routed equivalence of S19's
netlist in four steps, with the jobs that gave no answer) and
H18_repairs_layout.rst (runs H18 to H21, P4 to P6 and S20, the layout of
the repaired RTL; H18 to H20 failed in the ECO's first round, and their
WNS and TNS are those of its setup repair after the design repair, their
hold column the ECO's start and their DRC column the router's markers
left; P4 to P6 were judged by the count of full placement bins, P6's
timing is the placement stage's own). S20 is ``make signoff`` at
``b1e4872`` on run H21's build folder. H22_ready_and_clock_slew.rst
(runs H22 to H27 and S21 to S23, the layout of candidate 3 against S20's
regressions; H22 and H23 stopped in the ECO's first round and their
figures are the ECO's start, H25 stopped on a wiring fault at the ECO's
end, H26 and H27 are the clk_mem trim stage's own figures after the ECO of
H24, S22 was stopped after its electrical check failed, and H28 is CI's layout
of ``d1db6aa``, built with another Python).
``signoff.csv`` holds the figures that run S15 recorded (``signoff run
--record``). The RTL column names the last commit that changed
the RTL before the run.

