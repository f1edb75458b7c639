.. ============================================================================
.. integration.rst    Integration datasheet of Sunchales-XIP for the chip team
.. ============================================================================

=====================================
Sunchales-XIP Integration Notes
=====================================

1 Outline and Pins
==================

Sunchales-XIP is handed over as one flat hard block, ``sunchales_xip``, in
sky130hd with 12 SRAMs. The current release is 2.1 (run S15, section 11).
Every release from 1.0 (run S7) on has the same outline, pins and
keep-outs, which are listed below, with the origin at the lower left corner
of the die.

=============== ============================================================
Figure          Value
=============== ============================================================
Die             2416.38 x 1808.80 um (4.371 mm\ :sup:`2`)
Core            2391.54 x 1781.60 um (4.261 mm\ :sup:`2`), from (12.42,
                13.60) to (2403.96, 1795.20)
Core margin     12.42 um at the west and east edges, 13.60 um at the south
                and north edges
=============== ============================================================

1.1 Signal pins
---------------

Every signal pin lies on the die edge, on met2 (0.14 x 0.49 um) at the north
and south edges and on met3 (0.80 x 0.30 um) at the west edge. The east edge
has no pin. The pins are listed below by edge and group. A span runs from the
centre of the first pin to that of the last, in x on the north and south
edges and in y on the west edge. The position of every pin is in the
abstract (section 8).

====== ======================================== ===== ===== ================== ==========
Edge   Group                                    Pins  Layer Span (um)          Pitch (um)
====== ======================================== ===== ===== ================== ==========
north  ``ahb_i_``                               82    met2  775.79 to 850.31   0.92
north  ``ahb_d_``, with ``clk_mem`` (947.83)    116   met2  851.23 to 957.03   0.92
       and ``rst_mem_n`` (948.75) among them
north  ``ahb_s_``                               178   met2  957.95 to 1120.79  0.92
south  ``flash_`` and ``rck_flash`` (810.75)    37    met2  705.87 to 904.59   5.52
south  ``scan_`` and ``scan_clk`` (973.13)      19    met2  923.45 to 973.13   2.76
south  ``ram_`` and ``rck_ram`` (1078.93)       40    met2  992.91 to 1190.25  5.06
west   ``apb_psel`` to ``apb_pwdata[27]``       43    met3  214.54 to 700.06   11.56
west   ``apb_pwdata[28]`` to ``apb_pslverr``,   40    met3  1118.94 to 1569.78 11.56
       ``pclk`` (1558.22), ``rst_apb_n``
       (1569.78)
====== ======================================== ===== ===== ================== ==========

The north edge thus holds 376 pins in 345.00 um, one on every second met2
track, the south edge 96 pins in 484.38 um and the west edge 83 pins. Within
an AHB port the signals run west to east in the order of the interface
specification, section 3.1, least significant bit first. Each PHY strobe
stands between the outputs and the inputs of its port, and the two west
groups lie beside the lower and upper rows of bank 0, clear of the SRAM pins
on its outer edge.

1.2 Supply pins
---------------

The supply pins ``VDD`` and ``VSS`` are the horizontal met5 straps of the
core grid, 1.6 um wide, at 54.4 um for each net and 27.2 um between the two
nets. Each strap is a pin over its whole length (53 shapes of ``VDD`` on 36
straps, 48 of ``VSS`` on 34). Twenty straps of each net reach the west core
edge (x 12.42 um) and twenty reach the east core edge (x 2403.96 um), both
12.42 um inside the die edge, and the top connects its supply to these ends.
The straps that pass the met5 keep-outs of section 6 stop 13.6 um short of
both core edges and are broken over the east channel. They are fed through
the grid.

2 Clock Alignment
=================

Every port budget counts from the mean arrival of its clock at the block's
registers (specification, section 13.4). The ``func`` budgets are listed
below, each with a minimum of 0 ns. The scan ports carry nothing in
``func``.

=================================== ============= =======
Ports                               Clock         Budget
=================================== ============= =======
``ahb_*`` and ``rst_mem_n``         ``clk_mem``   4.5 ns
``ram_*`` outputs                   ``clk_mem``   6.5 ns
``ram_*`` inputs                    ``rck_ram``   6.5 ns
``flash_*`` outputs                 ``clk_mem``   4.0 ns
``flash_*`` inputs                  ``rck_flash`` 4.0 ns
``apb_*``                           ``pclk``      8.0 ns
``scan_in`` and ``scan_out``        ``clk_mem``   5.0 ns
=================================== ============= =======

For ``clk_mem`` that mean arrival stands for the clock at the neighbour,
which the top delivers 3.8 ns after its root (specification, section 7.3).
The top must therefore balance the ``clk_mem`` pin so that the block's mean
arrival comes at the same time.

The block's mean ``clk_mem`` arrival, counted from its pin midway between
the early and late arrival of its registers (without SRAMs and gates), is
taken from the clock table of the specification, section 17.4
(``doc/clock_table.rst``), which was measured on release 2.1's layout in run
S15. Release 2.0's figures (run S13) were 3.06 ns and 1.10 ns, and release
1.2's (run S12) 3.24 ns and 1.16 ns. They are listed below.

============ ===================== ==================
Corner       Mean arrival (ns)     Offset from 3.8 ns
============ ===================== ==================
ss_100C_1v60 3.27                  -0.53
ff_n40C_1v95 1.17                  -2.63
============ ===================== ==================

The block's registers are clocked ahead of the neighbour's at both corners,
so the top delays the ``clk_mem`` pin by 0.53 ns at ss_100C_1v60 and by
2.63 ns at ff_n40C_1v95 to align them. The two figures differ, so one delay
aligns only one corner. An offset that remains moves the block's side of
every ``clk_mem`` port by that amount. A late block clock takes it from the
neighbour's time for the block's outputs, and an early one from the hold
margin at the neighbour. The view constraints of section 8 count every port
delay from the mean arrival at their corner, so they hold only with this
alignment. The latest ``clk_mem`` sink comes 3.58 ns after the pin at
ss_100C_1v60 with the 5% late derate (against the 4.0 ns limit) and
1.33 ns at ff_n40C_1v95. Counted with on-chip variation over every pair of
clock pins, the skew is 0.554 ns at ss and 0.270 ns at ff against the
0.6 ns limit, and the late arrivals spread by 0.290 ns at ss.

3 Clocks and Resets
===================

3.1 Sequence
------------

Both resets are active low and asserted asynchronously, and both may be low
together. The requirements on each are listed below.

=========== ================= ===================================== ===================
Reset       Minimum length    Clocks that must run                  Release
=========== ================= ===================================== ===================
rst_mem_n   16 clk_mem cycles ``clk_mem`` for the whole reset,      on a clk_mem edge,
                              ``pclk`` for at least 4 of its cycles with the AHB budget
rst_apb_n   4 pclk cycles     ``pclk`` for the whole reset          any time
=========== ================= ===================================== ===================

The 16 cycles of ``rst_mem_n`` are twice the longest window that it must
cover (specification, section 8.3), the 8-cycle strobe tail after the chip
selects rise at the assertion. The 4 ``pclk`` cycles of ``rst_apb_n`` cover
its two-stage reset synchronizer and the return of the APB handshake.

3.2 Release timing
------------------

``rst_mem_n`` is the AHB reset of the masters. Its release must come
between the ``clk_mem`` edge and 4.5 ns after it, counted from the clock at
the neighbour like every AHB input, and recovery and removal are timed at
the AHB port flops and the ``clk_mem`` reset synchronizer. Its clears of the
``pclk`` reset synchronizer and of the capture FIFO write sides are
asynchronous and only bounded, at 5 ns from the pin. ``func.sdc`` writes
that bound as 13.5 ns from the ``clk_mem`` edge at the clock port, through
the 4.0 ns insertion limit and the 4.5 ns budget. The strobes are quiet at
every release of ``rst_mem_n``, because its 16-cycle minimum covers the
strobe tail after the chip selects rise at the assertion (section 4). ``rst_apb_n`` reaches only the
``pclk`` reset synchronizer and is bounded at 10 ns. In shift mode the
tester holds both resets released.

3.3 Each reset alone
--------------------

The effect of each reset alone is listed below.

=========== ============================================ ================================
Reset       While low                                    After release
=========== ============================================ ================================
rst_mem_n   Every ``clk_mem`` register takes its reset   The block is ready three
            value (RAM regions disabled, flash boot      ``clk_mem`` cycles after the
            map), every cache line becomes invalid and   release. An address phase in any
            the write buffer is emptied, so posted       cycle after it is accepted and
            writes that have not reached the HyperRAM    held in wait states until then.
            are lost. Both capture FIFOs are cleared.    The PHY ports stay idle until the
            ``HREADYOUT`` = 1 and ``HRESP`` = OKAY, both first miss or drain. An APB
            chip selects are high, every PHY output is   transfer that starts in the 8
            idle and the PHY inputs are ignored. An APB  ``pclk`` cycles after the release
            transfer in flight or started ends with      ends with ``apb_pslverr`` or
            ``apb_pslverr`` and has no effect, unless    normally.
            its ``apb_pready`` is already high.
rst_apb_n   Only the APB shim is reset. ``apb_pready``,  A transfer may start in the first
            ``apb_pslverr`` and ``apb_prdata`` are 0 and ``pclk`` cycle after the release, and
            a transfer in flight is abandoned. The       its access phase can then last one
            registers and the AHB and PHY ports are not  cycle longer (interface
            affected.                                    specification, section 7.1). An
                                                         abandoned write is complete or
                                                         absent in its register, never
                                                         partly written.
=========== ============================================ ================================

4 PHY Read Strobes
==================

``rck_ram`` and ``rck_flash`` are strobes from the PHYs, not free-running
clocks, with a period of at least 10 ns. The same rules hold for the
HyperRAM port (``rck_ram``, ``ram_rx_valid``, ``ram_cs_n``) and the flash
port (``rck_flash``, ``flash_rx_valid``, ``flash_cs_n``), as the interface
specification, sections 5.4 and 6.2, require:

* A beat and its ``rx_valid`` = 1 change between a rising strobe edge and
  the input budget after it (6.5 ns for the HyperRAM, 4.0 ns for the
  flash), and are sampled at the next rising edge.
* After the edge that samples the last beat of a read, the strobe gives at
  least two more rising edges with ``rx_valid`` = 0. The first writes the
  beat into the capture FIFO and advances its pointer, and the second is
  held in reserve.
* The strobe toggles only between the first command beat of a read and
  8 ``clk_mem`` cycles after the chip select rises at its end, and every
  beat and both trailing edges come within that time. Otherwise it is held
  low.

The capture FIFO write sides take ``rst_mem_n`` directly, because a reset
synchronizer on a strobe would never release. A strobe edge near a change of
``rst_mem_n`` is therefore a hazard. Beats that a PHY returns beyond a read
stay in the FIFO and corrupt the next line fill, and only ``rst_mem_n``
clears them. A beat that arrives while the FIFO is full is dropped and sets
the overflow flag. A PHY returns no beat for a write.

5 Power and IR Drop
===================

The block has one supply pair, ``VDD`` at 1.8 V and ``VSS``, on the met5
straps of section 1.2. The SRAMs take the same supply through their met4
pins, which the met5 straps cross. The static drop must stay within 2% on
each rail, and the grid is sized to take about half of it, which leaves the
rest to the rails and vias below (specification, section 13.9).

Power and IR-drop figures are given in section 5.1 from the sign-off of
release 2.0 in run S13, with release 1.2's (run S12) beside them.

5.1 Figures of runs S12 and S13
-------------------------------

The figures of the sign-off runs are listed below.

============================== ================= =================
Figure                         Release 1.2 (S12) Release 2.0 (S13)
============================== ================= =================
Workload power                 194.6 mW          142.2 mW
of which SRAMs                 122.1 mW          71.1 mW
VDD current at 1.8 V           108.1 mA          79.0 mA
Static IR drop, worst rail     3.25 mV (0.18%)   1.9 mV (0.11%)
Share of the 2% limit          9%                5%
============================== ================= =================

Every figure is an estimate, since the SRAM power is what the SRAM views
and the sign-off limits (6 mW for each 512x32 and 4 mW for each 256x32)
state. In release 2.0 an SRAM port takes clock energy only in cycles in
which it is selected, so the block's power follows the SRAM access rate of
the top's workload more closely than before (specification, section 19).

6 Keep-outs and Routing
=======================

The project sets no halo around the block for the top. The keep-outs inside
its outline are listed below, with x and y in um from the die origin.

===================== =============================================== ====================
Keep-out              Place                                           Content
===================== =============================================== ====================
core margin           12.42 um at the west and east edges, 13.60 um   no rows, only the
                      at the south and north edges                    pins and their wires
macro halo            6.0 um around each SRAM                         no standard cells
met5, south and north x 0 to 695.52 and 1200.60 to 2415.92, at        routing obstruction
edges                 y 0 to 43.10 and 1769.00 to 1808.80
met5, west and east   x 0 to 24.42 and 2391.50 to 2415.92, at         routing obstruction
edges                 y 18.96 to 208.96, 700.90 to 890.90, 922.86 to
                      1112.86 and 1604.80 to 1794.80
met5, east channel    x 1668.38 to 1720.40, at y 31.10 to 221.10,     routing obstruction
                      694.00 to 884.00, 935.00 to 1125.00 and 1591.00
                      to 1781.00
===================== =============================================== ====================

The met5 obstructions lie over the macro columns, beside the SRAM inputs
that face the core edge or the east channel: the write ports of the top
and bottom rows and the port-0 select, write enable, clock and address pins
of each SRAM. A wire that came down from met5 onto such an input broke the
via4 gate-area ratio, and the margin holds no row for an antenna diode, so
met5 is kept out of these bands. They appear in the abstract as met5
obstructions, so a top router keeps out of them as well.

Signals are routed on met1 to met5. The grid has met1 rails (0.48 um) on
the rows, vertical met4 straps and horizontal met5 straps, both 1.6 um wide
at 54.4 um for each net, and the met5 straps cross every SRAM's met4 supply
pins. No layer or track over the block is kept for the top. The abstract
gives the shapes as drawn, not grown, so a top router sees the free tracks.

7 Scan
======

The scan ports are listed in the interface specification, section 8. The
block has one test mode, shift, and the tester drives it as follows:

* ``scan_mode`` = 1 and ``scan_en`` = 1 for the whole test. The four root
  muxes then select ``scan_clk``, every regional clock gate is open and both
  internal resets and the FIFO write-side resets are held released. Other
  combinations of the two inputs are not supported, so there is no capture
  cycle.
* ``rst_mem_n`` and ``rst_apb_n`` are held high and every functional input
  is held steady. Functional outputs are not sampled.
* ``scan_clk`` runs at 40 ns (25 MHz). Chain *k* runs from ``scan_in[k]`` to
  ``scan_out[k]``.

Every flop except the first stage of each synchronizer is a mux-D scan flop
in one of the eight chains. On run F14 seven chains hold 1,211 flops and one
holds 1,212, and runs S7 to S11 stitch them the same way. In release 1.2 the
two registers of ECO 1 join chain 3, each ahead of the register beside it,
so chain 3 holds 1,213 flops. Chain 0 also passes the ``pclk``, ``rck_flash`` and
``rck_ram`` roots behind four lockup latches (``sky130_fd_sc_hd__dlxtn``),
and every chain starts and ends in the ``clk_mem`` root, so each scan output
carries a ``clk_mem`` register. The shift budgets count from the mean
``scan_clk`` arrival and are listed below.

=================================== ================ ================
Ports                               Maximum          Minimum (hold)
=================================== ================ ================
``scan_in``, ``scan_out``           10 ns            0 ns
functional inputs and outputs       10 ns            2 ns
``rst_mem_n``, ``rst_apb_n``        4 ns bound       not checked
=================================== ================ ================

In ``func`` the top holds ``scan_mode`` and ``scan_en`` at 0, and
``scan_out`` is 0.

8 Hand-off Views
================

``make views`` writes the views below from the final layout database into
the ``views`` folder of the build (``build/views/``), and builds the final
layout first where it is missing. These are release 1.1's views. The views
of release 1.2 are the same files, written from ECO 1's final layout by
``make eco1-views`` into ``build/eco1/views/``. None of them is committed.

============ ================================== ============================== ===================
View         File                               Content                        Target
============ ================================== ============================== ===================
Layout       ``sunchales_xip.gds``              final layout, pin shapes also  ``make views``
                                                on the drawing datatype
Abstract     ``sunchales_xip.lef``              pins, and obstructions as      ``make views``
                                                drawn on every layer
Netlist      ``sunchales_xip.v``                without tap, decap and fill    ``make views``
                                                cells
Parasitics   ``sunchales_xip_CORNER.spef``      max, nominal and min RC        ``make views``
Timing model ``sunchales_xip_CORNER.lib``       ``func`` at each corner        ``make views``
Constraints  ``sunchales_xip_MODE_CORNER.sdc``  ``func`` and ``shift`` at each ``make views``
                                                corner
Clock table  ``doc/clock_table.rst``            arrivals by region             ``make eco1-clock-table``
============ ================================== ============================== ===================

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with the max,
nominal and min RC rules. The six constraint files are listed below.

=========== ========================================= =========================================
Mode        Slow and typical                          Fast
=========== ========================================= =========================================
func        ``sunchales_xip_func_ss_100C_1v60.sdc``,  ``sunchales_xip_func_ff_n40C_1v95.sdc``
            ``sunchales_xip_func_tt_025C_1v80.sdc``
shift       ``sunchales_xip_shift_ss_100C_1v60.sdc``, ``sunchales_xip_shift_ff_n40C_1v95.sdc``
            ``sunchales_xip_shift_tt_025C_1v80.sdc``
=========== ========================================= =========================================

Each file stands alone, with every port delay a plain number against the
clock at the block pin. An input delay is the budget plus the mean arrival
of its clock at that corner, an output delay the budget less it, and the
header lists the means used. Every other constraint is that of the mode's
own SDC, and each file ends by propagating its clocks, since the delays hold
only for the routed tree. The shift files find the registers below each
root mux, so they need the netlist. There is no timing model of shift, and
the top times shift on the netlist.

The sign-off run counts each budget from one register near the mean, so its
own port checks are up to 0.29 ns tighter at the inputs and up to 0.29 ns
looser at the outputs than the view constraints at ss_100C_1v60
(specification, section 17.1). An output that just meets sign-off can
therefore miss at the top. The means include the 0.06 ns of the SDC's
driving cell at the clock port, which the timing model leaves out.
``make views-check`` reads every view but the LEF and GDS back in OpenSTA
and compares it with the block's own constraints and netlist
(specification, section 17.3).

9 Release 1.2
=============

Release 1.2 changes what software must do around ``CTRL.CACHE_INV`` and
nothing at the pins. A write of 1 to it now leaves invalid every line whose
fill was in progress, so it may be made while either device fills a line,
and every read whose address phase follows its ``PREADY`` returns the new
content (interface specification, section 7.3). Software keeps such writes
at least 1 us apart, and waits for ``STATUS.WB_EMPTY`` before it changes
HyperRAM content behind the block. The timing views differ from release
1.1's by the 12 cells of ECO 1, and the worst setup slack at ss_100C_1v60
falls from +0.276 ns to +0.253 ns on a write-buffer path inside the block.

10 Release 2.0
==============

Release 2.0 changes nothing at the pins, the outline, the grid or the
register map. It clocks each SRAM port only in cycles in which it is
selected, which lowers the workload power from 194.6 mW to 142.2 mW. The
timing views differ from release 1.2's in every figure, since the block
was synthesized, placed and routed afresh: the mean ``clk_mem`` arrival
moves 0.18 ns earlier at ss_100C_1v60 and 0.06 ns earlier at ff_n40C_1v95
(section 2), and the worst setup slack inside the block is +0.171 ns at
ss_100C_1v60. The top must take the alignment of section 2 from release
2.0's clock table.

11 Release 2.1
==============

Release 2.1 changes nothing at the pins, the outline, the grid or the
register map, and its RTL is release 2.0's. It balances the ``clk_mem``
tree so that the skew limit holds with on-chip variation (0.554 ns at
ss_100C_1v60 against 0.6 ns). The balance delays the early sinks, so the
mean ``clk_mem`` arrival moves 0.21 ns later at ss_100C_1v60 and 0.07 ns
later at ff_n40C_1v95 (section 2), and the top must take the alignment
from release 2.1's clock table. Every timing view differs from release
2.0's. The worst setup slack inside the block is +0.050 ns at
ss_100C_1v60, on the recovery of ``rst_mem_n`` at a port register, whose
budget counts from the mean arrival. One write-buffer SRAM data input is
driven through an added buffer, which the antenna stage placed beside it.

12 Release 2.2 Candidate
========================

The release 2.2 candidates (runs S17 and S19) gate 7,488 ``clk_mem`` register bits
through 163 clock gates in the RTL, which the layout copies to about 1,300
gates among their registers (specification, section 21). It changes
nothing at the pins, the outline, the grid or the register map, and every
gate's test enable is ``scan_en``, so shift and the scan chains are as in
release 2.1. The deeper gated trees move the mean ``clk_mem`` arrival, and
every timing view differs from release 2.1's, so a top that takes the
candidate must take the alignment from its clock table. Neither candidate
is signed off: their ``clk_mem`` insertion and skew with on-chip variation
miss the specification's limits, and the second candidate's layout also
misses setup at ss and two slew limits (README, status), so a top should
stay on release 2.1.

Candidate 3 (run S23) adds four repairs that change what the ports show
and nothing at the pins, the outline or the register map. A load whose
address phase is in its own store's data-phase cycle returns the stored
bytes, a write held for room keeps the device address of its cycle 1 when
its region is rewritten, and the overflow flag is set by every dropped
beat (interface specification, sections 4.4 to 4.6 and 7.4). Release 2.1
has none of these repairs. Candidate 3 passes the sign-off command, but its
``clk_mem`` insertion (4.030 ns) and skew with on-chip variation (0.656 ns)
at ss miss the specification's limits, so it is not a release; its mean
``clk_mem`` arrival and timing views differ from release 2.1's, and a top
that takes it must take the alignment from its clock table
(``doc/clock/candidate_2_2_third.rst``; README, status).

13 Items Not Checked
====================

The following has not been checked:

* No router and no DRC deck has read the LEF or the GDS at a top level. The
  met5 obstructions of section 6 were seen in an abstract written from the
  final database of run F14, and no other part of it was examined. The
  views of runs S11 and S12 were built by ``make signoff`` and not read
  back. ``make views-check`` has not been run on release 1.2's views; it
  passed on those of release 2.0 (run S13) and release 2.1 (run S15).
* The timing model counts its arcs from its clock pins, so it cannot carry
  a ``set_max_delay -ignore_clock_latency`` bound and loses every exception
  to inner pins. On the views of run R7 the model showed up to 1.9 ns more
  setup slack than the netlist at ``rst_apb_n`` and ``scan_in[1]``, whose
  chain started in the ``pclk`` root, and up to 6.5 ns less at the clears
  of ``rst_mem_n``. The top must time these three ports on the netlist with
  the view constraints. From run F14 on every chain starts in the
  ``clk_mem`` root, and the list has not been drawn up again on the new
  views.
* The SRAM timing rests on the kit's typical Liberty view, derated by 10% at
  every corner, ss_100C_1v60 and ff_n40C_1v95 included. Every SRAM arc, and
  the power and IR-drop figures that rest on the SRAM power, are estimates.
* The IR drop is static, at the workload's power. No dynamic drop was
  computed.
* The alignment of section 2 cannot be given at ss_100C_1v60 with the
  insertion of the clock table, and the effect of the remaining offset on
  the top's paths has not been timed.
* Scan has been simulated in shift only. There is no capture mode, and no
  test patterns have been generated.
* No silicon has been built.
