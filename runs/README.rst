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

=== ======= ============ ======== ======== =========== ======== ======= ==========
Run RTL     Stage        WNS (ns) TNS (ns) Hold (ns)   Overflow DRC     Area (mm2)
=== ======= ============ ======== ======== =========== ======== ======= ==========
P1  a3c6b83 placement    -2.458   -163.380 +0.18       not run  not run 0.588
P2  f4b18ab placement    -1.603   -17.443  not read    not run  not run 0.609
P3  d65b2ac placement    +0.308   0        +0.27       not run  not run 0.604
G1  236490c global route n/a      n/a      n/a         41,512   not run 0.606
C1  c39c579 clock tree   -0.037   -0.055   +0.121 (ff) not run  not run 0.663
R1  c39c579 global route n/a      n/a      n/a         295,798  not run 0.663
R2  c39c579 ECO, final   -0.100   -0.572   +0.179 (ff) 0        0       0.597
R3  c39c579 ECO, final   -0.058   -0.165   -0.753 (sh) not kept 0       not read
R4  c39c579 ECO, final   +0.062   0        +0.174      247      0       not read
S1  c39c579 sign-off     pass     0        pass        247      0       not read
R5  b6b9e0d ECO, final   +0.101   0        +0.173 (ff) 44       0       0.596
S2  b6b9e0d sign-off     +0.018   0        +0.170 (ff) 44       0       0.632
R6  b6b9e0d ECO, final   +0.073   0        +0.175 (ff) 66       0       0.596
S3  b6b9e0d sign-off     +0.128   0        +0.174 (ff) 66       0       0.632
R7  b6b9e0d ECO, final   +0.070   0        +0.175 (ff) 66       0       0.596
S4  b6b9e0d sign-off     +0.132   0        +0.174 (ff) 66       0       0.632
=== ======= ============ ======== ======== =========== ======== ======= ==========

The records are P1_first_placement.rst (run P1), P2_rtl_restructure.rst
(runs P2 and P3), G1_first_global_route.rst (run G1), C1_clock_regions.rst
(run C1), R1_regions_route.rst (runs R1 and R2), R3_shift_and_ports.rst
(runs R3 to R7), S1_full_signoff.rst (runs S1 to S4) and
X1_reset_check.rst (the four-state reset check). ``signoff.csv`` holds the
figures that run S4 recorded (``signoff run --record``). The RTL column names the last commit that changed
the RTL before the run.

