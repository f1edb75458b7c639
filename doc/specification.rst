.. ============================================================================
.. specification.rst    Design specification of Sunchales-XIP
.. ============================================================================

=====================================
Sunchales-XIP Design Specification
=====================================

1 Design Overview
=================

Sunchales-XIP is the execute-in-place controller of the display MCU. It gives
three AHB-Lite masters access to one HyperRAM and one octal flash. Each port
has its own remapper, all three share a 16 KB read cache, and writes to the
HyperRAM are posted into a write buffer of up to 64 entries. A sequencer per
device drives a 16-bit SDR PHY port, and read data comes back through a
dual-clock capture FIFO on the PHY read strobe.

The block is one flat hardened level in sky130hd. The level and its top module
are both named ``sunchales_xip``. It is planned at about 80,000 placed cells and
12 SRAMs on a 100 MHz ``clk_mem``, so the sign-off run of the level is also the
flat timing of the whole block. The ports, registers, latencies and the outcome
of requests that meet are given in the interface specification, and are not
repeated here.

The kit provides only a typical Liberty view of its SRAMs. Every SRAM arc is
therefore derated by 10%, and every figure in this document that rests on an
SRAM timing or power value is an estimate.

1.1 Units
---------

Each unit is one module in one file. The units, their instances and clock
regions are listed below, with the cell estimates for the full size of 64
write-buffer entries. The estimates are checked at the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 26 18 12 34 10

   * - Instance
     - Module
     - Region
     - Function
     - Est. cells
   * - u_port_i, u_port_d, u_port_s
     - xip_ahb_port
     - free, ports
     - AHB-Lite slave, address-phase capture, response
     - 2,500
   * - u_remap_i, u_remap_d, u_remap_s
     - xip_remap
     - ports
     - window decode, 16 regions a port, first match, offset add
     - 6,000
   * - u_write_arb
     - xip_write_arbiter
     - free
     - one write grant a cycle, round robin
     - not estimated
   * - u_regs (with u_shim)
     - xip_regs, xip_apb_shim
     - ports, pclk
     - APB shim with request and acknowledge handshake, register file
     - 5,000
   * - u_cache
     - xip_cache
     - cache
     - read arbiter, lookup pipeline, two tag SRAMs, 1,024 valid flops,
       pseudo-LRU, decision, fill and invalidation engines
     - 8,000
   * - u_bank0, u_bank1
     - xip_cache_bank
     - bank0, bank1
     - two ways each, four 512x32 and the way read registers
     - 600
   * - u_wbuf
     - xip_wbuf
     - wbuf
     - entries, CAM search, merge, drain order, two data SRAMs
     - 12,000
   * - u_ram_seq
     - xip_ram_seq
     - ramseq
     - HyperRAM command, fixed latency, line reads, masked write bursts
     - 2,000
   * - u_flash_seq
     - xip_flash_seq
     - flashseq
     - octal DTR command, address, dummy cycles, line reads
     - 1,500
   * - u_ram_fifo, u_flash_fifo
     - xip_capture_fifo
     - rck, ramseq, flashseq
     - 16 x 16 dual-clock FIFO, Gray pointers, levels, sticky flags
     - 1,400
   * - u_clocks
     - xip_clocks
     - trunk
     - root muxes, seven regional gates, enables, reset synchronizers
     - 200

The estimates add up to about 39,000 synthesized cells. Buffering, the clock
tree, scan and hold repair add roughly a quarter, which is well short of the
planned 80,000 placed cells. Section 11 gives the rule that settles the size.
The write arbiter holds a round-robin pointer and a few gates, and is not
estimated on its own.

The SRAMs are the kit's dual-port macros behind two wrappers
(``xip_sram_512x32`` and ``xip_sram_256x32``). Clock gates, clock muxes and
synchronizers are also behind wrappers (``xip_clock_gate``,
``xip_clock_mux``, ``xip_sync`` and ``xip_reset_sync``).

2 Read Pipeline and Write Path
==============================

2.1 Read lookup
---------------

A read is looked up in a fixed pipeline. Cycle 0 is the AHB address phase,
and e0, e1 and so on are the rising edges that end cycles 0, 1 and so on.
The stages of a read hit and of a forward are given below.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Cycle
     - Stage
     - Work
   * - 0
     - address
     - The port's remapper compares ``haddr`` with the regions of the port's
       windows. The match vector, ``haddr``, ``hsize``, ``hwrite`` and the
       ERROR decision are captured at e0 on the free-running clock.
   * - 1
     - arbitrate
     - The port raises ``rd_req`` with the remapped address. The read arbiter
       grants one port, round robin, and skips a port whose set is written
       through port 0 of a cache SRAM in this cycle. The set index drives
       port 1 of both tag SRAMs and of all eight data SRAMs, and the lookup
       is registered at e1.
   * - 2
     - decide
     - Tag words arrive after the falling edge. The four tag compares with
       the valid flops give the hit-way vector, and the CAM search of line
       address bits 25:5 gives the match and forward flags. Both are
       registered at e2, together with the four ways' 64-bit words.
   * - 3
     - select
     - The decision (HIT, FWD, MISS or RETRY) is taken from those registers.
       HIT selects the way into the port's ``HRDATA`` flop at e3. MISS starts
       a fill at e3, and MISS and RETRY are reported to the port. FWD reads
       the write-buffer data SRAM through port 1.
   * - 4
     - respond
     - A hit ends its data phase with ``HREADYOUT`` = 1. A forward loads
       ``HRDATA`` from the SRAM output at e4, or reports ``fwd_retry`` after a
       collision (section 4.7).
   * - 5
     - respond
     - A forward ends its data phase.

A hit takes 4 cycles against the specification's limit of 5, and a forward
takes 5. The pipeline accepts one read lookup and one write every cycle. An
AHB-Lite port has a single transfer outstanding, so one port reaches at most
one hit every 4 cycles, and the three ports together at most 0.75 hits a
cycle. The requirement of one read hit a cycle is read as the capacity of the
pipeline, and the workload run reports the sustained rates.

2.2 Lookup decision
-------------------

The decision in cycle 3 depends on the device and on the CAM search. The CAM
search is used only for the HyperRAM (device 0), because the write buffer
holds no flash line. The cases are listed below.

========= =========================================== ======== ==========
Device    Write-buffer search                         Tag      Decision
========= =========================================== ======== ==========
flash     not used                                    hit      HIT
flash     not used                                    miss     MISS
RAM       newest match covers the bus word alone      any      FWD
RAM       any other match, draining entries included  any      RETRY
RAM       no match                                    hit      HIT
RAM       no match                                    miss     MISS
========= =========================================== ======== ==========

A MISS starts a fill of the line when that device's fill engine is idle, and
the port is told to retry. When the engine is busy, with this line or another,
the port is also told to retry. The bytes that a read must find in one entry
are the whole bus word that it returns (4 bytes on a 32-bit port, 8 on the
system port), not only the bytes that ``hsize`` selects.

2.3 Write path
--------------

A posted write passes through the four stages below. No stage after the
grant can stall.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Cycle
     - Stage
     - Work
   * - 0
     - grant
     - The port decodes a legal write (a RAM data-window region hit, not on
       ``ahb_i_``). The write arbiter grants at most one new or held write,
       round robin, and only while ``wb_room`` is 1. The grant is registered
       at e0 on the free-running clock.
   * - 1
     - data
     - ``HREADYOUT`` = 1 ends the data phase. The port presents the remapped
       address (bits 25:3), the byte mask of the 64-bit word and ``HWDATA``
       from the pins, and the write buffer registers them at e1.
   * - 2
     - search
     - The CAM is searched for the write's line, and the merge target (the
       non-draining entry of its line, or the next free entry in allocation
       order) is registered at e2. A write to the line of the write one
       stage ahead joins that write's entry.
   * - 3
     - allocate
     - The write's bytes are written through port 0 of the data SRAMs at
       word address ``entry * 4 + addr[4:3]``, and the entry's line and mask
       are updated at e3.

A write that is not granted is held by its port with ``HREADYOUT`` = 0 and
competes again in every following cycle. A write that fails the decode
receives ERROR from cycle 1 and never reaches the write buffer.

3 Address Map and Remapping
===========================

Each device has a 64 MB device address space (26 bits) with a code window and
a data window, and each window has eight regions. The instruction port is
given the two code windows, and the data and system ports the two data
windows. Every port therefore searches 16 regions, the RAM window's regions 0
to 7 first and then the flash window's regions 0 to 7. The first enabled
region that matches wins.

Base, limit and offset have 4 KB granularity. The match compares
``haddr[31:12]`` with the 20-bit base and limit, and the device address is
``haddr[25:12]`` plus the 14-bit offset, modulo 2^14, followed by
``haddr[11:0]`` unchanged. Address bits 11:0 never pass through the adder,
so the cache set index (bits 11:4) is taken straight from ``haddr``.

The 16 compares run in the address phase, from the AHB pins, and the match
vector is captured with the address at e0. The priority pick and the offset
add follow in cycle 1. The register file holds 32 regions, and region *i* of
a remapper is register index ``16 * d + 8 * w + r`` for device *d*, window
*w* and region *r*.

A transfer ends with an AHB ERROR in the following cases:

* an address that matches no enabled region of the port's windows
* a write whose first match is a flash region
* any write on the instruction port

Reads and writes alike are decoded in the address phase, so the ERROR
response starts in cycle 1. A write that ends in ERROR is never granted and
creates no entry. A region register write applies to every address phase
that starts after its APB transfer has completed. A request that waits for a
fill or a drain keeps the device address that it resolved first, because the
port holds it in its request registers.

4 Cache and Write Buffer
========================

4.1 Cache lookup and hit
------------------------

The cache holds 16 KB in 4 ways of 256 sets, with 16-byte lines. The tag is
the device select and device address bits 25:12 (15 bits). The valid bits are
1,024 resettable flops in ``u_cache``, so that reset and ``CTRL.CACHE_INV``
clear every line in one cycle. The cache holds clean lines only, and a write
never updates it. A read hits when a way's tag matches, its valid flop is set
and the write-buffer search allows it (section 2.2).

4.2 Line fill
-------------

There is at most one outstanding miss per device, and the two devices fill
independently. The rules below keep a way from returning data under a tag
that does not belong to it:

* The victim is chosen at miss time among the ways of the set that the other
  device's fill has not reserved. An invalid way is taken first, otherwise the
  pseudo-LRU way (3 bits a set).
* The victim's valid flop is cleared at miss time, before the first data
  word is written.
* The 8 beats (beat *k* holds bytes 2\ *k* and 2\ *k* + 1) are taken from the
  capture FIFO in two groups of four. A group starts only while the FIFO is
  not almost empty.
* The line is written as two 64-bit words through port 0 of the way's two
  512x32 SRAMs (``lo`` holds bits 31:0, ``hi`` bits 63:32) at ``{set, word}``.
* After the last word, the tag is written into the way's 16-bit half of the
  tag word through port 0 with a byte mask, the valid flop is set and
  ``fill_wake`` is pulsed.

A HyperRAM fill is active, as seen by the write buffer, from its miss until
its tag and valid bit are written.

4.3 Write-buffer entries
------------------------

The write buffer holds ``WB_ENTRIES`` entries. An entry covers one 32-byte
aligned RAM line (device address bits 25:5) and holds a valid bit, a draining
bit and a 32-bit byte mask. Its data sits in the two 256x32 SRAMs at word
addresses ``entry * 4`` to ``entry * 4 + 3``. Entries are kept in allocation
order for draining.

A write merges into the entry of its line that is not draining. When the only
entry of the line is draining, the write takes a new entry. A line therefore
has at most one non-draining entry, and that entry is the newest of the line.

4.4 Forward and stall
---------------------

A read of a RAM line that has entries forwards only from the newest entry,
and only when that entry's mask alone covers every byte of the read's bus
word. The newest entry must also not be draining. In every other case the
read stalls (RETRY) and looks up again after the entries of its line have
drained. A read is never assembled from two entries, or from an entry and
the cache.

4.5 Drain and invalidation
--------------------------

Entries drain to the HyperRAM oldest first. A drain does not start while a
HyperRAM fill of either 16-byte line that the entry covers is active (section
14, case 1). When a drain starts, the entry is marked draining and an
invalidation of both cache lines that it covers is requested. The four data
words are read through port 1 of the data SRAMs in cycles with no forward,
and the 32 bytes with their mask go to the HyperRAM sequencer as one masked
burst.

From the start of its drain the entry is a stall-only match. Reads of its
line stall on it and writes to its line take a new entry. It is freed only
after the sequencer has reported the device write complete and both
invalidations are written. The freeing pulses ``free_wake``.

The invalidation reads the tag words of both sets through port 0 of the tag
SRAMs, compares each RAM way with the entry's tag and clears the valid flops
that match. Port 0 of the tag SRAMs is shared by these reads and by fill tag
writes.

4.6 Write acceptance
--------------------

The write arbiter grants one write a cycle, in the address phase, and only
while the registered flag ``wb_room`` is 1. The flag is 1 when at least four
entries are free. Because it is registered, it lags the entry count, and the
writes granted at the three previous edges may not have an entry yet. Four
free entries cover those three and the new one, counting a merge as an entry.

The grant in the address phase also makes every accepted write visible. A
granted write ends its data phase at e1 and owns its entry at e3, because the
stages after the grant never stall and only one write arrives a cycle. A read
whose address phase starts after the write ended is captured at e2 at the
earliest, and its CAM search is in the cycle after e3, so it always finds the
entry. The CAM search therefore covers allocated entries only, and writes
that are held or granted but not yet allocated need no comparison. A read
whose address phase starts in the cycle in which the write's data phase ends,
or earlier, may see either value, as the interface specification, section
4.6, allows.

4.7 Retry and wake
------------------

A port that receives RETRY waits for ``retry_wake`` and then looks up again.
``retry_wake`` is the OR of ``fill_wake`` (a fill of either device has written
its tag and valid bit) and ``free_wake`` (an entry was freed). The port
records any wake pulse from the cycle of its grant up to the RETRY response,
and in that case looks up again at once. Without this, a fill or drain that
ends between the decision and the response would leave the read waiting for a
pulse that has already passed.

A forward that collides in cycle 3 (section 4.8) returns ``fwd_retry`` in
cycle 4, and the port looks up again at once.

4.8 SRAM ports and collisions
-----------------------------

The macros do not define a port-1 read of the word that port 0 writes at the
same edge. The use of the two ports is listed below.

================================ ===== ============================== ==========================
Instance                         Count Port 0 (read-write)            Port 1 (read)
================================ ===== ============================== ==========================
u_bank{0,1}.u_way{0,1}_{lo,hi}   8     line fill writes               lookups
u_cache.u_tag{0,1}               2     tag writes, invalidation reads lookups
u_wbuf.u_data_{lo,hi}            2     posted byte writes             forwards, drain staging
================================ ===== ============================== ==========================

The collision rule is enforced by the read pipeline, and there is no bypass
of write data:

* The read arbiter grants no lookup whose set equals the set of a fill data
  write or tag write through port 0 in the same cycle.
* A forward read that meets a port-0 write to the same word at the same edge
  is replaced by ``fwd_retry``.
* Drain staging never collides, because a draining entry takes no further
  write.

Each wrapper asserts that no port-0 write and port-1 read of the same address
reach the macro at one edge, and the assertion is active in every testbench
run.

5 Sequencers
============

5.1 HyperRAM sequencer
----------------------

``u_ram_seq`` issues two kinds of transaction: a read of one 16-byte line for
a fill and a masked write of one 32-byte line for a drain. It alternates
between a waiting read and a waiting write, and starts a read only while the
RAM capture FIFO is not almost full.

A transaction sends the 48-bit command-address word in three beats and then
waits a fixed latency of ``RAM_TIMING.LATENCY`` cycles, with no use of the
device's variable-latency indication. A read then receives 8 beats. A write
sends 16 beats with ``ram_rwds_out`` driven from the inverted entry mask, so
every byte that the entry does not hold is masked. The beat layout, the
command-address format and the gap between transactions are those of the
interface specification, section 5.

5.2 Octal flash sequencer
-------------------------

``u_flash_seq`` issues only octal DTR line reads. Each read sends the command
beat (``FLASH_TIMING.READ_CMD`` and its inverse), two address beats, and
``FLASH_TIMING.DUMMY`` dummy cycles, and then receives 8 beats. It starts a
read only while the flash capture FIFO is not almost full.

A line of 8 beats streams in 8 device cycles after the initial latency on
either device. Every PHY output of both sequencers comes straight from a
flip-flop.

6 Capture FIFOs
===============

Each capture FIFO holds 16 words of 16 bits in flops on its read strobe. The
write pointer and the read pointer are 5-bit Gray counters. The write pointer
crosses to the free-running ``clk_mem`` branch through two stages, and the
read pointer crosses to the strobe through two stages for the full check.
The level, almost-full and almost-empty outputs are formed on the ``clk_mem``
side from the synchronized write pointer, so they lag the PHY by up to four
cycles. Their thresholds come from the ``*_FIFO_LEVEL`` registers and compare
as the interface specification, section 7.4, states. The word at the head is
read combinationally by the fill engine. This is safe because a word is
written at the strobe edge that advances the write pointer, and the pointer
needs two ``clk_mem`` stages to be seen, so the word is stable before it is
read.

A beat that arrives while the FIFO is full is dropped and toggles a flop on
the strobe side. The toggle is synchronized on the free-running branch and
sets the sticky overflow flag. A read while the FIFO is empty leaves the
pointer unchanged and sets the sticky underflow flag. Both flags are cleared
by a write of 1 to ``FIFO_FLAGS``.

The set of flags, the registered thresholds and the sticky overflow and
underflow indications are modeled on the FIFO of the OpenCores spi_slave FIFO
testbench (fifo_tb.vhd), which has programmable full and empty thresholds
with overflow and underflow outputs. The depth and the threshold comparisons
follow the interface specification instead.

A beat is sampled into input flops at the strobe edge that marks it with
``rx_valid`` and is written into storage, with the pointer advanced, at the
next strobe edge. The PHY gives at least two rising edges with ``rx_valid``
low after the last beat of a read. The first of them writes the last beat and
advances the pointer, and the second is held in reserve.

7 Clocking
==========

7.1 Trunk and regions
---------------------

``clk_mem`` enters at the north centre, passes its scan root mux
(``u_clocks.u_mux_mem``) and a root buffer, and runs on a spine of placed
buffers down the corridor of the centre column, with a station level with
each group of taps. The child with the most sinks at each station is driven
by the station buffer itself, every long branch has a head buffer of its
own, and near taps share a fan buffer. Seven taps hold one regional gate
each, and the free-running branch has two taps, one at north centre and one
at the south edge for the FIFO flag synchronizers. The tree builder builds
only below the taps, and the trunk wires use a non-default rule of double
width and double spacing. After the trees are built, delay cells in front of
the faster taps raise every region's mean arrival to that of the slowest.

The bank gates stand in the APB channel of their column rather than at its
inner edge, because each way SRAM has its port-0 clock pin on the outer core
edge and its port-1 clock pin on the inner one. Placement regions that hold
each clock region's flops near its tap shorten the trees below the taps, but
they hold only flops, so they are off (section 10 and run R1).

Each gate is a ``sky130_fd_sc_hd__sdlclkp_4`` behind ``xip_clock_gate``, with
its test enable on ``scan_en``. The taps, their places and their flop counts
are listed below.

========== ========================= ============================== ========================
Region     Gate instance             Place                          Est. flops
========== ========================= ============================== ========================
ports      u_clocks.u_gate_ports     north centre                   3,600
cache      u_clocks.u_gate_cache     centre, between the tag SRAMs  3,200 and 2 SRAM clocks
bank0      u_clocks.u_gate_bank0     APB channel of west column     260 and 4 SRAM clocks
bank1      u_clocks.u_gate_bank1     APB channel of east column     260 and 4 SRAM clocks
wbuf       u_clocks.u_gate_wbuf      centre, above wbuf SRAMs       3,800 and 2 SRAM clocks
ramseq     u_clocks.u_gate_ramseq    south, east end                400
flashseq   u_clocks.u_gate_flashseq  south, west end                350
free       none                      north centre                   300
========== ========================= ============================== ========================

The free branch clocks the AHB address-phase capture, the ``HREADYOUT`` and
``HRESP`` flops, the write arbiter, every synchronizer, the reset
synchronizers and the sticky FIFO flags. It must hold fewer than 10% of the
``clk_mem`` flops. ``rck_ram`` and ``rck_flash`` each pass a root mux and
drive a small tree within 150 um of their pins. ``pclk`` passes a root mux
and clocks only the APB shim.

7.2 Gate enables
----------------

Every gated unit drives ``busy`` from one flip-flop on its own region clock.
At every edge the flop loads whether the unit holds any work after that edge,
taken conservatively as the OR of the work it holds now and the work arriving
now. Work is any valid pipeline stage, state machine away from idle, table
entry that still needs action, or pending request or response. A unit whose
clock is stopped therefore has ``busy`` = 0. A unit that sends work into
another region sets its own ``busy`` flop at the edge at which the work
becomes visible there, so the receiving region is open for the next edge. The
AHB front end drives ``busy_front`` from a free-branch flop.

Each enable is an OR of busy flops, as listed below.

========== ===========================================================
Region     Enable
========== ===========================================================
ports      front, ports, regs, cache, wbuf, ramseq, flashseq
cache      front, ports, regs, cache, wbuf, ramseq, flashseq
bank0/1    front, ports, cache, bank
wbuf       front, ports, regs, cache, wbuf, ramseq
ramseq     ramseq, cache, wbuf
flashseq   flashseq, cache
========== ===========================================================

A region is thus enabled one cycle ahead of its first edge, from registered
state only. Every enable is at most two logic levels (OR4 trees of up to 12
inputs). The gate is clocked at its tap about 2 ns ahead of the leaves that
launch its enable, which section 13.6 accounts for. Every enable must meet
setup and hold at both corners without exception.

7.3 Clock budgets
-----------------

The clock tree is planned to the budgets below at the slow corner. Section 13
derives them.

=================================================== =========== ===========
Quantity                                            Plan        Limit
=================================================== =========== ===========
clk_mem port to tap                                 1.5 ns
tap to leaf                                         2.0 ns
clk_mem insertion                                   3.5 ns      4.0 ns
clk_mem skew across all regions                     0.4 ns      0.6 ns
skew among the ports, free, ramseq and flashseq     0.15 ns
port registers from the mean arrival                0.3 ns      0.3 ns
port registers with macros from the mean arrival    0.5 ns      0.5 ns
rck_ram and rck_flash skew                          0.2 ns      0.5 ns
=================================================== =========== ===========

The top delivers the neighbor's clock 3.8 ns after its root and balances the
block's ``clk_mem`` port so that the mean arrival at the block's registers
coincides with it. The block's mean insertion is reported in the integration
notes. The HyperRAM output flops keep about 3 ns after their 6.5 ns budget,
so they sit next to their pins and the ramseq branch must not arrive late.

8 Resets
========

8.1 What each reset does
------------------------

Both resets are asserted asynchronously. ``rst_mem_n`` is the AHB reset shared
with the bus masters. Inside the block it clears the whole ``clk_mem``
domain through ``u_clocks.u_rst_mem``, which asserts at once and releases
through two flops on the free branch. The block is ready three cycles after
``rst_mem_n`` rises. The capture FIFO write sides take ``rst_mem_n`` directly
for assertion and release alike (section 8.4). A ``clk_mem`` reset clears
every register, every valid flop and every write-buffer entry, so posted
writes that have not reached the device are lost.

``rst_apb_n`` resets the APB shim only, through ``u_clocks.u_rst_apb`` on
``pclk``. The registers keep their values. The request address, data and
direction are held in ``pclk`` registers without reset, so the ``clk_mem``
side either completes the write it has seen or drops it, and a register is
never partly written.

The behaviour of each port during and after each reset is given below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Ports
     - Reset
     - While low
     - After release
   * - ahb\_
     - rst_mem_n
     - ``HREADYOUT`` = 1 and ``HRESP`` = OKAY. No transfer is taken.
     - An address phase in any cycle is accepted. Its data phase is held
       with ``HREADYOUT`` = 0 until the block is ready, and then served.
   * - ram\_, flash\_ outputs
     - rst_mem_n
     - ``*_cs_n`` rises at the assertion, and every output takes its idle
       value.
     - Idle until the first miss or drain.
   * - ram\_, flash\_ inputs
     - rst_mem_n
     - Ignored, the FIFO write side is held in reset.
     - Beats are taken from the first read.
   * - apb\_
     - rst_mem_n
     - A transfer in flight or started ends with ``PSLVERR`` and has no
       effect.
     - A transfer started within 8 ``pclk`` cycles ends either so or
       normally. Later ones are normal.
   * - apb\_
     - rst_apb_n
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0. A transfer
       in flight is abandoned.
     - The next transfer is normal. The abandoned write is complete or
       absent in the register.
   * - ahb\_, ram\_, flash\_
     - rst_apb_n
     - Not affected.
     - Not affected.

8.2 Ports at a clk_mem reset
----------------------------

The AHB response flops reset to ``HREADYOUT`` = 1 and ``HRESP`` = OKAY, and a
data phase that was waiting for a fill is cut off by the master's own reset.
The address-phase capture register samples whenever ``hready`` is 1, and its
data has no reset. While the block is not ready, a valid capture forces
``HREADYOUT`` low through one gate after the response flop. An address phase
that arrives in the three cycles before the block is ready is thus held in
wait states and never completed unserved.

8.3 Minimum lengths
-------------------

The minimum lengths are 16 ``clk_mem`` cycles for ``rst_mem_n`` and 4
``pclk`` cycles for ``rst_apb_n``. The windows that each must cover are
listed below.

=============== ===================================================== =========
Reset           Window                                                Cycles
=============== ===================================================== =========
rst_mem_n       release of the internal reset through the              3
                synchronizer
rst_mem_n       strobe tail after ``*_cs_n`` rises at the assertion    8
rst_mem_n       APB shim sees the reset and ends its transfer with     8
                ``PSLVERR`` (4 ``pclk`` cycles)
rst_apb_n       two-stage ``pclk`` reset synchronizer and the return   4 pclk
                of the acknowledge
=============== ===================================================== =========

The windows of ``rst_mem_n`` overlap, so the longest, 8 cycles, sets the need
and 16 cycles leave 8 cycles of margin. The strobe tail is the critical
window, because the FIFO write side is released directly and the strobe must
have stopped before that. For ``rst_apb_n``, the ``clk_mem`` side sees the request fall within
three ``clk_mem`` cycles, and 4 ``pclk`` cycles (8 ``clk_mem`` cycles) leave
the four-phase handshake idle at the release.

8.4 Capture FIFO write sides
----------------------------

The read strobes toggle only while a device returns read data, so a reset
synchronizer clocked by a strobe would never release and the first miss
after reset would hang. The write sides are therefore cleared and released
by ``rst_mem_n`` directly. This is safe because the strobe is quiet while the
sequencer is in reset and the device deselected, which is an integration
requirement of the interface specification, section 5.4. The minimum length
covers the strobe tail. The crossing is listed in the clock-domain report
with this reason.

9 Modes and Scan
================

In ``func`` mode ``scan_mode`` and ``scan_en`` are held at 0. In ``shift`` mode
both are 1, the four root muxes (``clk_mem``, ``rck_ram``, ``rck_flash`` and
``pclk``) select ``scan_clk``, every regional gate is forced open through its
test enable, and both internal resets and the FIFO write-side reset are held
released. The shift constraints define only ``scan_clk``.

Every flop except the first stage of each synchronizer (``stage1`` in
``xip_sync``) is a mux-D scan flop in one of eight chains of about equal
length. The chains are stitched by location after global placement. A chain
stays within one functional root where it can, and a lockup latch
(``sky130_fd_sc_hd__dlxtn``) is inserted wherever it crosses between roots.
The scan ports are declared in the RTL, and ``scan_out`` is tied to 0 there
until stitching. Every chain ends in the ``clk_mem`` root, so that each scan
output carries a ``clk_mem`` register; a chain that would end in another root
is walked the other way. The scan inputs and outputs, and the functional
ports in shift mode, are budgeted at 10 ns each way against ``scan_clk``, a
quarter of its period. The tester changes no functional input and samples no
functional output in shift, so those ports keep 2 ns of hold on the tester's
side; the scan ports keep none. In ``func`` the scan ports carry nothing and
are budgeted at 5 ns each way against ``clk_mem``.

In shift mode ``scan_clk`` reaches all four roots, and the ``clk_mem`` root is
about 4 ns deeper than the others. Delay cells in front of the scan input of
the ``pclk``, ``rck_ram`` and ``rck_flash`` root muxes bring the mean shift
arrival of each root to that of ``clk_mem``: they are sized on placement
estimates when the tree is built and corrected on the extracted wires before
the functional ECO. Their functional inputs are not touched. The paths that
``func`` times as crossings between roots meet under one clock in shift.
They keep their ``func`` bounds there, and their flop D inputs lose the hold
check: in shift every scan flop loads its scan input, and the synchronizer
first stages, which are not scanned, feed only D inputs of scan flops. The
scan shift test shows it, since every chain flushes its random pattern
exactly with the functional logic live, and fails as soon as one flop takes
its D input (``tests/cases/scan_capture.toml``). Scan inputs, resets, latches
and SRAM pins between roots keep every check.

10 Floorplan
============

The floorplan follows the data flow from the AHB ports on the north edge,
through the cache and write buffer in the centre, to the PHY ports on the
south edge. Its parts are placed as listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Part
     - Placement
   * - bank 0 (ways 0, 1)
     - column of four 512x32 at the west core edge, 683 um wide
   * - bank 1 (ways 2, 3)
     - mirrored column of four 512x32 at the east core edge
   * - centre column, north
     - AHB ports, remappers and register file
   * - centre column, middle
     - the two tag SRAMs at the sides of the column, one channel from the
       bank columns, with the cache control in the 480 um corridor between
       them, then the write-buffer entries and CAM, then the two
       write-buffer SRAMs at the sides in the same way
   * - centre column, south
     - sequencers, capture FIFOs, PHY launch and capture flops next to their
       pins, HyperRAM in the east half and flash in the west half

The macros are oriented so that their read ports (data on the top edge,
address on the right edge) face the centre column. Adjacent rows are
mirrored, so each 60 um channel between rows carries two read ports or two
write ports.

All AHB pins lie within the north edge of the centre column in port order
(instruction west, data centre, system east), with ``clk_mem`` at the centre.
All PHY pins lie within its south edge, HyperRAM pins and ``rck_ram`` in the
east half and flash pins and ``rck_flash`` in the west half. The macro
columns leave no rows or routing room beside the die corners. The APB and
scan pins enter on the west edge at a channel of at least 120 um between the
second and third rows of bank 0, which carries them to the APB shim in the
centre column. The floorplan script reports the track use of every channel.

The power grid uses vertical met4 straps and horizontal met5 straps over the
core. A macro grid crosses every SRAM's met4 supply pins with met5. The met5
straps are about 1.6 um wide at a pitch of at most 80 um. Signals route on
met1 to met5, and the block supply pins are the met5 straps at the core
edge.

The small SRAMs leave a corridor of 480 um between them because no
vertical routing layer crosses an SRAM. With three gaps of 60 um instead,
about 800 vertical wires between the ports and the rows below met about 500
tracks, and global routing overflowed by 41,512 tracks (run G1).

The outline is derived at the first synthesis, from the measured
standard-cell area *A*\ :sub:`cells`. The core area is

    *A*\ :sub:`core` = 3.2 mm\ :sup:`2` + *A*\ :sub:`cells` / 0.55

at an aspect ratio of about 1.4:1, and it may not be smaller than the macro
arrangement of section 13.8. The outline must stay under 7 mm\ :sup:`2`. When
the macro arrangement sets the outline, the achieved utilization is reported
against the 55% target with that reason.

The first synthesis gave 0.45 mm\ :sup:`2` of cells, so the formula asks for
4.1 mm\ :sup:`2` of core, and the macro arrangement sets the outline instead.
The results are listed below.

================== =========================================
Figure             Value
================== =========================================
Core               2926.06 x 1914.88 um (5.603 mm\ :sup:`2`)
Die                2950.90 x 1942.08 um (5.731 mm\ :sup:`2`)
Aspect ratio       1.53 (core)
Row utilization    27.9% of the rows, final layout (cells and taps)
================== =========================================

The 55% starting utilization and the 1.4:1 aspect ratio are therefore not
reached. The width follows from the two bank columns, the two small SRAMs of
a row and the corridor, and the height from four 512x32 rows with the APB
channel.

11 Sizing
=========

The size parameter is ``WB_ENTRIES``, the number of write-buffer entries. It
accepts 20 to 64, and its default is 64. The data SRAMs keep 256 words at
every value. The first synthesis at 64 entries gave 45,758 cells (9,557
registers), and placement with scan, repair and the clock gates gave 63,585
cells without taps. This is below the plan's 80,000 placed cells at the top
of the range, so ``WB_ENTRIES`` stays at 64 and the planned size of this
specification is corrected to about 64,000 placed cells. The frozen RTL
(section 16) synthesizes to 65,247 instances (64,527 logic cells by
sign-off's count, 9,717 registers) and places to 61,792 cells without taps
(run R6). No logic is added
to reach a count. The synthesized cell count stays far below the locked
ceiling of 160,000.

12 Verification Plan
====================

12.1 Testbench
--------------

The self-checking testbench is written from this specification and the
interface specification, independently of the RTL, with models of the
AHB masters, the APB master, the HyperRAM with its PHY and the flash with its
PHY. It checks every read against a reference memory that follows the
ordering rules of the interface specification, and the SRAM wrapper
assertions are active in every run. Its runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - workload
     - sustained traffic on all ports, read hits from different ports on
       consecutive cycles, a read and a write in one cycle, the three
       figures below, the sustained read-hit and write rates, and the
       activity for power
   * - resets_mem
     - ``rst_mem_n`` in mid-traffic at its minimum length, an address phase
       in every cycle of the release, the reset in every cycle of an APB
       handshake and at every strobe edge of a burst, and a reset between a
       drain and its invalidation
   * - resets_apb
     - ``rst_apb_n`` in every cycle of an APB transfer under traffic, both
       resets together, and an access right after the release
   * - errors
     - every ERROR case of section 3, a region disabled or enabled one cycle
       before a write, and region changes under traffic
   * - registers
     - reset values, field masks, unmapped addresses, region search order,
       invalidation and the sequencer settings at the PHY
   * - wbuf_full
     - back-to-back writes to new lines from two ports with a read-back on
       the next cycle, about 300 writes against 64 entries
   * - fifo
     - the almost-full and almost-empty levels, overflow from surplus beats,
       underflow with a low almost-empty level, and write-one-to-clear
   * - ordering
     - forward from the newest entry, stall on partial cover, writes during
       a drain, victim fetch during a fill, misses to both devices in one
       set, collisions, and the cases of section 14, also at a second seed
       and a device latency of 6

The workload run prints the three figures below, which the locked limits
hold as goals.

===================== ====== ====== ====================================================
Figure                Goal   Design Meaning
===================== ====== ====== ====================================================
hit_latency_cycles    5      4      largest count from an address phase to the cycle
                                    that returns its data, over read hits that met no
                                    other read in their cycle and no write-buffer match
write_accept_cycles   1      1      largest count from an address phase to the end of
                                    its data phase, over posted writes that met no other
                                    write and found free entries
fill_stream_cycles    8      8      device cycles after the initial latency for one
                                    16-byte line fill
===================== ====== ====== ====================================================

12.2 Protocol models
--------------------

The ordering of reads, posted writes, drains, fills and invalidations is
model-checked in Murphi before the cache and write-buffer RTL is written, at
two lines and two entries. ``make model`` runs the two models below outside
CI. Both are to be run, and each counterexample becomes a case of the
``ordering`` run.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Model
     - Scope
   * - message
     - reads, posted writes, drains, fills and invalidations as messages. A
       message that a state does not expect is an error. Checks data, order
       and deadlock.
   * - pipeline
     - the lookup pipeline cycle by cycle with the CAM, the entry table, the
       valid bits and the fill reservation, and only the stalls and retries of
       sections 2 and 4. Checks data, order and deadlock.

12.3 Own scripts
----------------

The project's scripts measure the targets that the sign-off command does not:
insertion and skew per region at both corners from the extracted database,
the gated fraction of ``clk_mem`` flops, the clock-pin slew, the utilization
over the row area, a scan shift simulation through all eight chains and a
four-state reset simulation in which no control output is unknown after
reset. A check in CI holds the placed design to the floorplan and scan
targets. All are to be run.

13 Derivation of Sizes and Margins
==================================

13.1 SRAM organisation
----------------------

The cache holds 16 KB in 16-byte lines, which is 1,024 lines, or 256 sets of
4 ways. A way holds 256 x 16 bytes, which is 512 words of 64 bits, so it is
two 512x32 macros (``lo`` and ``hi``) addressed by ``{set, word}``. The four
ways take eight macros and return four 64-bit words a cycle. The tags of one
set are four 15-bit values. Two fit one 32-bit word in 16-bit halves, so the
tags are two 256x32 macros of two ways each. The write buffer holds 64 x 32
bytes, which is 256 words of 64 bits, or two 256x32 macros (``lo`` and
``hi``) addressed by ``entry * 4 + addr[4:3]``.

13.2 Tag and CAM widths
-----------------------

A device address has 26 bits. Bits 3:0 select the byte in a line and bits 11:4
the set, which leaves bits 25:12 (14 bits). One bit selects the device,
because the cache is shared, so the tag is 15 bits. The valid bits are 256
sets x 4 ways = 1,024 flops, and the pseudo-LRU state 256 x 3 = 768 flops.

A write-buffer entry covers a 32-byte line of the HyperRAM, so its CAM key is
device address bits 25:5, or 21 bits, with no device bit. With the 32-bit
mask and two state bits an entry is 55 flops, or 3,520 flops at 64 entries,
which is most of the 3,800 planned in the wbuf region.

13.3 Hit path latency
---------------------

The hit path uses 4 of the 5 cycles that the specification allows. The
address phase, the arbitration with the remap add, the decision and the way
select take one cycle each, and ``HRDATA`` is driven from its flop in cycle 4.
The decision cycle is the tight one.
Tag data is valid about 5.9 ns into the cycle, after the falling edge and the
10% SRAM derate. The four compares with the valid flops and the decision take
about 2.9 ns in at most seven logic levels after the tag output. Against the
10 ns period less 0.3 ns of uncertainty this leaves 0.2 to 0.5 ns, which a
0.4 ns skew between taps would take away. The tag SRAMs and the decision
flops therefore share the cache tap. The 64-entry CAM search starts from
flops at the clock edge and does not wait for the SRAM.

13.4 Port timing windows
------------------------

Each port budget is counted from the mean clock arrival at the block's
registers. The window left inside the block is the period less the budget and
the setup uncertainty, as below.

========================= ========= ========= =========== =========
Port                      Period    Budget    Uncertainty Window
========================= ========= ========= =========== =========
AHB, in and out           10 ns     4.5 ns    0.3 ns      5.2 ns
flash PHY, in and out     10 ns     4.0 ns    0.3 ns      5.7 ns
HyperRAM PHY, in and out  10 ns     6.5 ns    0.3 ns      3.2 ns
APB, in and out           20 ns     8.0 ns    0.6 ns      11.4 ns
========================= ========= ========= =========== =========

The HyperRAM output window holds the launch flop's clock-to-output and the
wire to its pin, leaving about 3 ns. A 0.4 ns offset between the north taps
and the sequencer taps would put the PHY launch flops about 0.34 ns from the
mean arrival and cut the HyperRAM output margin to about 1.8 ns. The taps
that hold port registers are therefore balanced within 0.15 ns.

13.5 Insertion and skew
-----------------------

The plan allows about 1.5 ns from the port to each tap and about 2.0 ns below
it, for 3.5 ns of insertion against the 4.0 ns limit. With OCV the insertion
is estimated at 3.6 to 3.9 ns, so the margin is small and the trunk is built
and measured in the first placed run. The skew target of 0.4 ns leaves
0.2 ns of the 0.6 ns limit. The rck trees are kept within 150 um of their
pins and aimed at 0.2 ns against the 0.5 ns limit, because a target of
0.3 ns would use the whole window of their port registers.

As built (run R6), the trunk reaches the taps in 1.8 to 3.3 ns at
ss_100C_1v60 and the trees below them take 2.5 to 3 ns in up to seven
levels, so the final layout has 5.55 ns of insertion at the latest register
(4.91 to 5.31 ns mean by region) against the 4.0 ns limit, and 2.03 ns at
ff_n40C_1v95. The taps are balanced on placement estimates and drift apart
by up to 0.4 ns once routed; the SRAM clock pins of the bank columns come
up to 0.5 ns early and the port registers that the ECO delays (section 15)
up to 0.4 ns late, for 0.90 ns of skew across the regions against 0.6 ns
(0.35 ns at ff_n40C_1v95). Both stay open. The taps that hold port
registers lie within 0.12 ns of one another, inside the 0.15 ns of section
13.4, and the rck trees have 0.08 and 0.10 ns of skew.

13.6 Gate enable path
---------------------

A gate sits at its tap, about 1.5 ns from the port, and the busy flops that
launch its enable sit at leaves about 3.5 ns from the port. The enable thus
loses about 2 ns of the 10 ns cycle. After the uncertainty and the gate's own
setup it keeps about 7 ns, of which about 6.3 ns remain for logic and wire.
This holds only with at most two logic levels and about 1 mm of wire, which
is why the enables are flat ORs of registered busy flops.

13.7 Gated fraction and cell count
----------------------------------

The planned flop counts of section 7.1 add up to about 12,170, of which 300
are on the free branch. About 97% of the ``clk_mem`` flops are behind a
regional gate, against the 90% required. The unit estimates add up to about
39,000 synthesized cells and about 49,000 placed. Each write-buffer entry is
about 190 cells, so the range of ``WB_ENTRIES`` moves the count by only about
8,000 cells, and section 11 applies.

13.8 Floorplan and pins
-----------------------

The twelve macros take about 3.04 mm\ :sup:`2`, or 3.2 mm\ :sup:`2` as placed
with halos. At 0.9 mm\ :sup:`2` of cells, 55% utilization needs a core of
4.84 mm\ :sup:`2`, about 2.60 x 1.86 mm at 1.4:1. The two bank columns take
2 x 683 um, which leaves about 1,230 um for the centre column. A bank column
of four macros with three 60 um channels is 1,848 um high, so a macro is
about 417 um high. Widening the APB channel to 120 um makes bank 0's column
about 1,908 um high. The macro arrangement therefore sets the core height to at
least about 1.91 mm, above the 1.86 mm of the area formula, and at 1.4:1 the
core becomes about 2.67 x 1.91 mm (5.1 mm\ :sup:`2`), still under the
7 mm\ :sup:`2` limit.

The north edge of the centre column carries the 374 AHB pins, ``clk_mem`` and
``rst_mem_n``. At a 3.2 um pitch these 376 pins need about 1,203 um, so the
centre column must be at least that wide at its north edge.

13.9 IR drop
------------

The static drop must stay within 2% on each rail. The macros draw 8 x 6 mW +
4 x 4 mW = 64 mW, and the standard cells are taken from the workload
activity. The grid is sized to take about half of the 2% with 1.6 um met5
straps at 80 um pitch or less, which leaves the rest to the rails and vias
below. The figure rests on the SRAM power estimates.

14 Resolved Cases
=================

Four cases were raised against the architecture plan. The rule that the
design follows in each case is given below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Case
     - Problem
     - Rule
   * - 1
     - A drain that starts before a fill's tag write invalidates nothing, and
       the fill then leaves a stale line valid.
     - A drain does not start while a HyperRAM fill of either cache line
       that it covers is active, from the miss until the fill's tag and
       valid bit are written.
   * - 2
     - The collision bypass of the plan had no source for the unwritten
       bytes of a partial-word write.
     - There is no bypass. The read arbiter never issues a lookup to a set
       that is written through port 0 in the same cycle, and a forward read
       that would collide is retried.
   * - 3
     - Later writes to a line could hold a read or a fetch forever.
     - A fetch never waits for entries. A miss starts a fill only when the
       lookup's own CAM search found no entry, and a write that arrives
       later is newer than the fetch. A read stalled on a partly covering
       entry can still be held off by a stream of newer writes to its line
       (section 15).
   * - 4
     - The read strobe could stop before the last beat reaches the FIFO.
     - The PHY gives at least two rising strobe edges with ``rx_valid`` low
       after the last beat, which write the beat and update the pointer.

Case 3 also meets the requirement that a fetch stays behind older posted
writes to its line. Such a write has an entry when the fetch's lookup
searches the CAM (section 4.6), so the read stalls instead of missing, and no
fetch is issued for a line that has an entry.

15 Known Weaknesses
===================

A read that stalls on an entry that covers only part of its bus word waits
until every entry of its line has drained. A master that keeps writing the
line allocates a new entry each time the previous one starts to drain, so the
read can be held off for as long as the writes continue. No bound is given,
and the case stays open.

After ``CTRL.CACHE_INV``, lines of a fill in progress can be valid. Software
invalidates only while the flash sequencer is idle.

The address-phase decode of the AHB ports (window compare, ``HRESP`` and the
read start) runs in the cycle the address arrives. With the 4.5 ns input
budget counted from a mean ``clk_mem`` arrival of 5.3 ns, the 5% derates on
that insertion take about 0.5 ns from every input path, and the system
port's decode has little slack to spare: the ECO gives the port
registers that miss a clock delay cell of their own, after which sign-off
meets setup (runs S1 and S2), while on one layout the flow's own extraction
read 0.06 ns short (run R4). Registering the decode one cycle later, or a
shorter tree, would remove the weakness.

The ``clk_mem`` insertion (5.55 ns) and skew across regions (0.90 ns) miss
their limits of 4.0 and 0.6 ns (section 13.5).

On earlier layouts one to six nets into SRAM input pins broke the via4
gate-area ratio, reckoned with the 0.06 um\ :sup:`2` gate area that the
run-time SRAM abstract gives each input, where they come down from met5
beside the macro, and the antenna repair found no rows for a diode beside
those pins. The final layout has none (run R6), but nothing in the flow
prevents them.

Global routing ends 66 tracks over on 57 gcells (run R6), about 1.5% of the
die above 100% of what detailed routing can fill; the detailed router
closes them with no DRC marker.

16 RTL Freeze
=============

RTL freeze is declared on the RTL of commit ``b6b9e0d``, the last commit that
changed ``rtl/``. That commit changed only how two register arrays are
declared, so that the sign-off run's RTL comparison pairs their registers by
name (run S1); the logic is that of commit ``c39c579``. After the freeze, an
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit. The open items of section 15 that would call for one
are the address-phase decode and design review case C3.
