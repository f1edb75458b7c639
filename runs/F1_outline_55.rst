.. ============================================================================
.. F1_outline_55.rst    Runs F1 to F18 on the 55% floorplan
.. ============================================================================

====================================
Runs F1 to F18: the 55% floorplan
====================================

The locked limits added a die of at most 4,400,000 um\ :sup:`2`, and the
specification asks for 55% starting utilization at about 1.4:1. The
corridor floorplan of runs P1 to S4 needed 5.73 mm\ :sup:`2` at 27.9%. Runs
F1 to F11 build the arrangement of specification section 10 (bank columns
at the west and east edges, one logic column, the small SRAMs in one column
beside it) and close its routing and clock tree. Each was judged at
placement, the tree stage or global routing, and run F14's flow went on to
the clean-checkout sign-off runs S5 to S7. Timing is clk_mem setup at ss_100C_1v60 with 5% derates;
insertion is the clock report's latest clk_mem arrival with the derate, on
placement estimates.

Placement
=========

The first placement of the new outline (tags in the north of the small
column) put the cache control in the south, next to the line fills from the
capture FIFOs, and the write buffer in the middle, so the tags moved to the
south rows. Placed WNS at ss was +0.861 ns with the tags north and +0.879 ns
with them south, against +0.512 ns for the corridor floorplan (run R7). The
core is 2409.48 x 1768.00 um at first and 2391.08 x 1781.60 um from run F5
on; the die is 4.370 mm\ :sup:`2` in both.

Tree stage
==========

On the placement with the tags south, the clk_mem tree was rebuilt in
turn. The lines below are the tree stage's latest insertion by the clock
report and the slowest region's mean by the stage's own table.

================================================= =============== ==========
Change                                            Insertion (ns)  Skew (ns)
================================================= =============== ==========
first build on the new outline (old trunk rules)  4.33            0.42
tap buffer at every gate, no fan or head buffers  4.86 (mean)     not read
head buffers for long branches only               4.10            0.53
root mux as mux2_8 driving the first segments     4.23            0.41
gates at the middle of the box of their pins      4.13            0.35
cells gathered in regions, SRAM pins on a buffer  4.15 (F10)      0.54
bank SRAM pins in two groups                      4.13 (F11)      0.30
SRAM pins in groups, no regions                   4.30 (mean)     not read
================================================= =============== ==========

Run F11 put the gathered cells through routing, and global routing
overflowed by 2,913 tracks in the logic column, since the cells stayed at the
boxes' 72% density after the boxes were taken away; it was stopped in
detailed routing. Without the boxes, the SRAM branches made the banks later
(run F12, stopped at routing): the tree builder balances the flops against
the slowest SRAM branch. Run F13 therefore goes on with the trunk, the gates
in the middle of their pins and one tree per region.

Each buffer stage costs about 0.3 ns at ss whatever its wire, so the first
change, which put a tap buffer before every gate and took the head buffers
away, made the hub buffer drive 0.42 pF at 0.64 ns of slew and the taps
later. Leaf settings (clusters of 20 to 64 within 100 to 250 um, 300 to
800 um between tree cells) moved the trees below the cache and write-buffer
gates only between 1.8 and 2.4 ns. The cause was in the sinks: those
regions' registers spread over 1 mm of the logic column, and their SRAM
clock pins lie up to 700 um away at the far end of the small SRAMs. Boxes
for the ports, cache and write-buffer cells during global placement (taken
away before legalization) cut the spread to 350 to 650 um, and the SRAM
clock pins on buffers of their own let the trees of the registers be built
compact. The bank registers held in the write channels (run F1) left no
room for leaf buffers and gave 0.36 to 0.42 ns of sink slew, so the banks
have no box.

Routing
=======

=== =========================================== ======== ===== ======= ==========
Run Change                                      Overflow DRC   Antenna Setup (ns)
=== =========================================== ======== ===== ======= ==========
F2  first route                                 122      0     3       -5.760
F3  channels soft-blocked, west pins spread     131      0     3       -0.145
F4  top small SRAM one grid step lower          148      0     3       -0.262
F5  bank read channels 38.9 um                  202      0     6       -0.249
F6  obstructions at the read channels' ends     305      n/a   n/a     n/a
F7  APB and scan pins on met5                   9        43    45      n/a
F8  scan pins south, APB pins on both spans     89       0     7       -0.361
F9  met5 obstructed along the top and bottom    130      0     5       -0.127
F13 met5 obstructed along the bank outer edges  1        0     4       -0.131
F14 met5 obstructed beside the small SRAMs too  1        0     0       -0.131
F15 north die margin 8 um wider                 3        n/a   n/a     n/a
F17 antenna repair with diodes only             not read 0     1       n/a
F18 diodes only after global routing            not read 0     0       +0.119
=== =========================================== ======== ===== ======= ==========

Setup is the route stage's own figure before the ECO. In run F2 one path
failed by 5.76 ns: a scan chain started in a FIFO write side, so scan input
5, budgeted against clk_mem in func, met a register of rck_flash. The
stitcher now moves the end of the main walk behind the other roots, so the
last chain starts and ends in the clk_mem root.

The overflow of runs F2 to F5 lay in the bank 0 read channels, whose wires
the congestion report names: beside the SRAM read data, the APB and scan
wires from the pins next to the channels took them. Wider channels (F5)
narrowed the logic column and moved the overflow into it. Obstructions on
met1 to met3 at the channels' west ends (F6) cut off the pins that stood
inside them. Pins on met5 (F7) kept every wire out of the channels, with 9
tracks over, but the 700 um met5 runs broke the antenna side-area ratio
(6,840 against 2,774) on 45 gate inputs, and the pins shorted at the edge.
Moving the 19 scan pins to the south edge and spreading the APB pins over
both spans (F8) left 89 tracks over, in the logic column under the AHB pins
and in its middle.

The antenna violations of every run are on SRAM inputs of the rows that
face the core edge (the write-buffer data high SRAM's port 0, the bank
rows' address and data pins), where via4 comes down onto a met4 stub that
carries only the SRAM's 0.06 um\ :sup:`2` of gate: 0.64 / 0.06 = 10.67
against 6. The margins hold no row for a diode. Obstructing met5 along the
top and bottom edges (F9) took away those at the edges of the small column
and left four at the outer edges of the bank columns, and with them 41 more
tracks of overflow in the logic column. Run F11 also obstructs met5 along
the outer edges beside each way SRAM's port-0 pins and repeats the repair
for up to five rounds after detailed routing. Run F13 left four violations
on the east edge of the small SRAMs, which face the east channel in MY and
R180, and run F14, with met5 obstructed there as well, routed with no
overflow on all but one gcell (one track), no DRC marker and no antenna
violation. A north margin 8 um wider (F15) moved the one track of overflow
into the logic column as three, so it was not kept.

Sign-off's antenna check, OpenROAD's check on the DEF, still found one net
into a write-buffer data input in runs S5 and S6 that the layout tool's own
check passes: a met4 bridge from the global router's antenna repair, counted
against the SRAM input's 0.06 um\ :sup:`2` of gate alone. Repair with
diodes only (F17) left a met5 run into a tag input that its diodes could not
cover, and diodes only after global routing (F18) gave three such nets at
sign-off. The flow now runs OpenROAD's check on the ECO result and gives each
pin that it lists two diodes in place of the nearest decap or fill cells
(flow/eco_antenna.tcl); on run S6's database that cleared the net with no
DRC marker.

The floorplan check was seen to fail on an outline too large: with a 45%
target the flow placed a die of 4.611 mm\ :sup:`2`, and the check reported
``MISS starting row utilization 46.6% is not within 3% of 55%``; on run
F14's layout it reports 56.5% at the start and passes.
