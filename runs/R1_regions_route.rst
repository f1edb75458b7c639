.. ============================================================================
.. R1_regions_route.rst    Global route with flop regions, and without
.. ============================================================================

=================================================
Runs R1 and R2: Routing With and Without Regions
=================================================

1 Run R1
========

Run R1 routes the clock-tree database of run C1, in which the flops of each
clock region are held in placement boxes, on the floorplan with the 480 um
corridor (flow of commit ``b662d8d``). Global routing stopped with an
overflow of 295,798 tracks. The router named the cause::

    [WARNING GRT-1285] 11101 nets must cross the edge of the area from
    (0.0, 683.1) to (2950.9, 1110.9) um, but at these settings the router
    counts 3870 tracks across it

The boxes pull only flops, because combinational cells keep no module name
in the flat netlist. The write-buffer flops sat in a strip between the two
rows of small SRAMs while their compare and merge logic spread north and
south of it, so about 11,000 nets had to cross the SRAM rows through the
corridor and the channels.

2 Run R2
========

Run R2 is the same flow with the boxes turned off (``PLACE_REGIONS = 0``,
commit ``7ea1657``). It routes with no overflow, no router DRC marker, no
antenna violation and no unrouted net. The figures below come from the
routing and ECO stages, with parasitics extracted by the flow at each
corner.

====================== ================ ================
Figure                 R1               R2
====================== ================ ================
Global route overflow  295,798 tracks   0
Router DRC markers     not run          0
Antenna violations     not run          0 after repair
Wire length            not run          4.50 m
Setup ss (ECO)         not run          -0.100 ns, 11 endpoints
Hold ss / ff (ECO)     not run          +0.694 / +0.179 ns
Route stage time       stopped          48 s, 1.9 GB
====================== ================ ================

The clock tree of R2 is built without the boxes, so each region's tree
spans more of the die. From the extracted views, ``clk_mem`` insertion is
4.95 ns at the slow corner against the specification's 4.0 ns, and the skew
across regions is 1.72 ns against 0.6 ns, set by the write-buffer SRAM clock
pins that arrive 1.6 ns before the write-buffer flops. Both stay open. The
gated fraction (97.4%), the rck skews (0.10 and 0.12 ns) and every gate
enable's setup and hold pass. A first trial of R2's flow with the routing
stage reading the SDC before the tree was marked built reported -3.7 ns of
setup and -3.9 ns of hold at the ports; that was a constraint reading fault
of the stage, fixed in commit ``7e7b568``.
