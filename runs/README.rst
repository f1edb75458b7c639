.. ============================================================================
.. README.rst    Table of runs
.. ============================================================================

====
Runs
====

Each run that decided something has a record in this folder. The table
lists every run with the stage it reached. Timing is clk_mem at
ss_100C_1v60 with 5% derates, hold is the worst hold slack at the corner
where it was read, and area is standard-cell area.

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
=== ======= ============ ======== ======== =========== ======== ======= ==========

The records are P1_first_placement.rst (run P1), P2_rtl_restructure.rst
(runs P2 and P3), G1_first_global_route.rst (run G1), C1_clock_regions.rst
(run C1), R1_regions_route.rst (runs R1 and R2) and X1_reset_check.rst (the
four-state reset check). The RTL column names the last commit that changed
the RTL before the run.

