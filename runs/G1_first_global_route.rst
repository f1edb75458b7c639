.. ============================================================================
.. G1_first_global_route.rst    First global route on the first floorplan
.. ============================================================================

======================================
Run G1: First Global Route
======================================

1 Result
========

Run G1 routes globally the clock-tree database built from the placement of
commit ``236490c`` on the first floorplan, in which the two tag SRAMs and the
two write-buffer SRAMs stood side by side in the centre column with three
60 um gaps. The router reported the overflow below.

=================================== =============== ==================
Trial                               Overflow        Die over capacity
=================================== =============== ==================
Stock adjustments, 60 um gaps       41,512 tracks   20.1% (worst 531%)
Heavier adjustments                 56,832 tracks   18%
Soft blockages in the six gaps      61,814 tracks   19%
120 um gaps, light adjustments      3,699 tracks    7.2%
=================================== =============== ==================

2 Cause
=======

No vertical routing layer crosses an SRAM, and about 800 vertical wires run
between the ports at the north edge and the cache, write buffer and
sequencers below each row of small SRAMs. The three gaps hold about 500
after the layer adjustments, and the congestion map showed them blocked
solid. Layer adjustments and blockages cannot add tracks, and turning the
small SRAMs by 90 degrees puts their met4 supply pins parallel to the met5
straps, which the grid generator refuses.

3 Fix
=====

The small SRAMs now stand at the sides of the centre column, one channel
from the bank columns, and a 480 um corridor between them carries the
vertical wires and the cache control. The core grows from 2,506 to 2,926 um
in width (5.60 mm2, still under the 7 mm2 limit), and the aspect ratio from
1.31 to 1.53. Detailed routing was not attempted on G1.
