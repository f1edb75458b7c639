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
       at e0 on the free-running clock. The write request leaves out the
       legality decode, to keep the region compare off the grant path, so a
       write that ends in ERROR can take the grant of its address-phase
       cycle, which then goes unused.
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
receives ERROR from cycle 1 and never reaches the write buffer, even when it
took the grant of its address-phase cycle.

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
response starts in cycle 1. A write that ends in ERROR creates no entry. It
can still take the write grant of its address-phase cycle (section 2.3),
which then goes unused, and a rival write waits one cycle. A region register write applies to every address phase
that starts after its APB transfer has completed. A request that waits keeps the
device address that it resolved in cycle 1, because the port holds that page
in its request registers for every later request: a read's retries, a read
that waited for ready and a write held for room alike.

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
its tag is written.

From release 1.2 each fill engine has a stale flag, which marks a fill that
was running, or started, when ``CTRL.CACHE_INV`` reached the cache. Its next
state is

``stale_next = cache_inv | (stale & busy)``

where ``cache_inv`` is the one-cycle pulse from the register file and
``busy`` is the engine's registered state away from idle in the same cycle.
An engine accepts a miss only in a cycle in which it is idle, and never in
its tag-write cycle, so the flag clears at the edge that starts a fill unless
the pulse is in that same cycle. The tag write of a fill with the flag set
writes the tag but leaves the valid flop clear. The pulse clears every valid
flop at the edge that ends its cycle, and this clear wins over a tag write's
set at the same edge. The pseudo-LRU bits are updated at
a fill's start, not at its tag write, so a stale fill leaves them as any
fill does. A fill ends at its tag write whether or not it sets
the valid flop: ``fill_wake`` is pulsed, the write buffer sees the HyperRAM
fill end, and the waiting reads look up again and are served as any read of
the line. Interface specification section 7.3 gives the outcome of every
case.

The pulse comes from the register file, which serves the APB write in
``clk_mem``. The APB shim's request passes a two-stage synchronizer on the
free branch and one more flop there (``busy_sync``), which also opens the
ports and cache regions (section 7.2). The register file's acknowledge and
``cache_inv`` flops load at the next edge. ``cache_inv`` is therefore high
for exactly one cycle, which begins at the fourth or fifth ``clk_mem`` edge
after the request rises. The acknowledge returns through a two-stage
``pclk`` synchronizer, and ``PREADY`` is registered after it.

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
word. The mask includes the bytes of a write that reaches the entry in the
cycle of the search (section 4.6). The newest entry must also not be draining. In every other case the
read stalls (RETRY). A read is never assembled from two entries, or from an
entry and the cache.

A stalled read waits only for the entries that its line held when it
stalled. At the stall the write buffer records, for the read's port, the
newest of those entries, which is the open entry or else the draining one.
A forward that is retried after a collision (section 4.8) records its entry
in the same way. Entries are freed in allocation order, so when the recorded
entry is freed every older entry of the line has drained. The read is then
released. Its further lookups do not use the CAM search, so a tag hit
returns the cached line and a miss starts a fill, even while newer entries
of the line exist. The record is cleared when the read returns its data.
Each port holds one record of 8 flops (waiting, released and the entry
number).

Every write that completed before the read's address phase, or in its
cycle on the read's own port, is found by the read's first lookup (section
4.6), so a released read never returns older data. A write to the same bytes that is accepted after the stall may
or may not be seen, as the interface specification, section 4.6, allows.

No drain starts while a released read is outstanding. A fill of its line
therefore never runs beside a drain of that line, as case 1 of section 14
requires, and the line that the fill writes stays valid until the read has
hit it. A read is released only when its recorded entry is freed, with no
other drain in progress, so the hold lasts for one lookup or one fill, and
one more fill for each write of ``CTRL.CACHE_INV`` that leaves the read's
fill invalid (section 4.2).

A drain is not held back by writes to its line. A write in the allocate
stage (section 2.3) lands at the start edge, before the first staging read.
A write in the search stage whose merge target starts to drain at that edge
takes a new entry instead, as it would one cycle later.

A stalled read therefore waits for at most as many drains as the write
buffer held entries at its stall, which is at most ``WB_ENTRIES``. While other
ports write its line in every cycle and the buffer holds no entry of another
line, it waits for at most two drains, one already started and the open
entry. Section 4.7 gives the wait in cycles.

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
earliest, and its CAM search is in the cycle after e3, so it finds the
entry.

A port that writes and then reads places the read's address phase in the
write's data phase, so the read is captured at e1 and searches in cycle 3,
while the write is in the allocate stage. The search therefore also compares
the write in the allocate stage with the read's line. A write that allocates
counts as the open entry of its line (none other is open, or it would have
merged): it cancels a cache hit, the read forwards from it when its bytes
cover the read, and otherwise the read records it for its stall. A write
that merges adds its bytes to the cover of the open entry that it writes. A
back-to-back load thus sees its port's store with the hit, forward and stall
latencies of an ordinary read. Writes that are held, or granted and still
in the data or search stage, need no comparison, because a read of the same
port cannot have its address phase before the write's data phase ends. A
read on another port whose address phase is in that cycle also sees the
write, and one whose address phase is earlier may see either value, as the
interface specification, section 4.6, allows.

4.7 Retry and wake
------------------

A port that receives RETRY waits for ``retry_wake`` and then looks up again.
``retry_wake`` is the OR of ``fill_wake`` (a fill of either device has written
its tag) and ``free_wake`` (an entry was freed). The port
records any wake pulse from the cycle of its grant up to the RETRY response,
and in that case looks up again at once. Without this, a fill or drain that
ends between the decision and the response would leave the read waiting for a
pulse that has already passed.

A forward that collides in cycle 3 (section 4.8) returns ``fwd_retry`` in
cycle 4, and the port looks up again at once.

A stalled read looks up again at every wake pulse and stalls again until its
recorded entry has been freed (section 4.4). That freeing pulses
``free_wake``, so a released read that waits for the pulse reaches its
decision in the fourth cycle after the free. A read that keeps retrying a
collided forward may have a lookup in flight whose search came before the
free, and then decides in the fifth cycle.

The longest wait of a read while other ports write its line in every cycle
is counted from the read's address phase (cycle 0) to the cycle in which
``HREADYOUT`` = 1 ends its data phase. It holds with no other read in
progress, no entry of another line in the write buffer, ``RAM_TIMING.LATENCY``
= L, the reset levels of ``RAM_FIFO_LEVEL``, no write of ``CTRL.CACHE_INV`` during the wait, and any
PHY timing that the interface specification, section 5.4, allows. The data phase ends in cycle 130 + 4L at the latest, which is cycle
178 at the reset latency of 12. In that time the HyperRAM sees at most two
line reads and two line writes. The longest case is a first lookup that
misses, a second lookup after that fill that finds a draining entry and the
newer open entry of the line, and a second fill once both have drained. Its
steps are listed below.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Step
     - Cycles
     - Ends in cycle
   * - first lookup misses and starts a fill
     - 3
     - 3
   * - fill to its tag write: request 1, chip select low 11 + L, strobe
       to the fourth beat 3, pointer synchronization 3, first four beats 4,
       gap 1, last four beats 4, two words and the tag 3
     - 30 + L
     - 33 + L
   * - drain of the first entry starts after the tag write, and the
       read's next lookup stalls on it and on the open entry
     - 1
     - 34 + L
   * - drain to its free: staging 6, chip select low 19 + L, write done
       and free 2
     - 27 + L
     - 61 + 2L
   * - drain of the open entry starts, as the head is not ready in the
       cycle after a free
     - 2
     - 63 + 2L
   * - drain to its free
     - 27 + L
     - 90 + 3L
   * - first lookup that searches after the free misses and starts the
       second fill
     - 5
     - 95 + 3L
   * - fill to its tag write
     - 30 + L
     - 125 + 4L
   * - ``fill_wake``, request, lookup, hit, ``HREADYOUT`` = 1
     - 5
     - 130 + 4L

Each write of ``CTRL.CACHE_INV`` that lands in a fill that the read waits
for adds one lookup and one fill (35 + L cycles) and one line read to the
bound. Writes that follow each other more closely than a fill time can hold
a read, and with it every drain, for as long as they go on, so software
leaves at least 1 us (100 cycles) between them, which is longer than a fill
of either device at the largest ``LATENCY`` and ``DUMMY`` of 31 (interface
specification, section 7.3).

The strobe timing is the latest that section 5.4 of the interface
specification allows. The last strobe edge comes at most 8 cycles after the
chip select rises, and at least five strobe periods after the edge that
writes the fourth beat into the capture FIFO, so that edge comes at most 3
cycles after the rise. The last four beats are then held back only by the
gap cycle after the first four.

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
the strobe side. The toggle passes a two-stage synchronizer on the
free-running branch, and the flop after it sets the sticky overflow flag
whenever the two differ. That flop returns to the strobe side through a
two-stage synchronizer on the strobe, and the strobe side toggles again
only once the returned value equals its toggle. Each toggle is therefore
held until ``clk_mem`` has seen it, however fast beats are dropped. A drop
that comes while a toggle is on its way is kept in one pending flop and
sent at a strobe edge after the return, which may be in the next read's
burst. Such a drop is therefore reported then, after a clear of the flag
that came in between. A read while the FIFO is empty leaves the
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

``clk_mem`` enters at the north edge in the middle of the AHB pins and passes
its scan root mux (``u_clocks.u_mux_mem``), which the tree stage sizes up to
``sky130_fd_sc_hd__mux2_8``. The mux drives one head buffer for each tap,
nine ``sky130_fd_sc_hd__clkbuf_16`` placed beside it, so that its own net is
short and light. Each head buffer drives one branch straight to its tap. A
branch longer than 1,700 um would get a repeater at its middle. In the
floorplan of section 10 the branches are 480 to 1,674 um (bank 1's), and
none has one: with a repeater, bank 1 was the slowest region on the
estimate and set the target of the tap balance for all (run F30). Each of
the seven gated
taps holds exactly one gate. The free branch, which the requirement does not
gate, has two taps without a gate, each a ``clkbuf_8`` tap buffer (one
beside the ports gate, one at the south edge for the FIFO flag
synchronizers).

Below each tap, the tree is built by the tree stage's own script from the
sink positions, in three kinds of cells, all ``clkbuf_16``:

========= ==================================================================
Level     Rule
========= ==================================================================
leaf      at most 24 sinks within a 160 um box, an SRAM clock pin counted
          as 4 sinks, placed at the middle of its sinks
mid       at most 8 buffers of the level below within a 400 um box (from
          release 2.1), placed at the middle of them, repeated upward
          until at most 4 buffers remain
root      the last 4 or fewer buffers, placed beside the gate; a tree of 4
          leaves or fewer has its leaves driven by the gate
========= ==================================================================

A group of sinks is split in two at the median of the longer side of its
box, in proportion to the number of leaves that it needs, until every group
fits a leaf. Dense areas thus give leaves of equal size, and a lone sink far
out gets a small leaf of its own. Leaves and mids are grouped upward in the
same way into groups of equal count. The trees of run F23 are listed below.

========== ======= ====== ==== ===== =====
Region     Sinks   Leaves Mids Roots Depth
========== ======= ====== ==== ===== =====
ports      2,025   89     12   2     3
cache      2,229   119    15   2     3
bank0      138     13     0    2     2
bank1      138     14     0    2     2
wbuf       4,169   206    26   4     3
ramseq     71      13     0    2     2
flashseq   61      4      0    0     1
free       169     14     0    2     2
free_south 66      9      0    2     2
========== ======= ====== ==== ===== =====

The tree builder's own trees had five levels below the cache and
write-buffer gates (runs S7 to S10), and none of its settings bounded the
depth (run F22), which is why the trees are built by script.

Delay cells in front of the faster gates then raise every region's mean
arrival to that of the slowest. The trees are not balanced further at this
stage. Delay cells in front of early mids, placed on the estimate, ended
up carrying the latest sinks once extracted (run F28), since the estimate
errs by about 0.1 ns either way from one buffer to the next. The spread is
instead evened out after routing, on the extracted wires (section 13.5). The ``rck_ram``,
``rck_flash``, ``pclk`` and ``scan_clk`` trees below their root muxes are
left to the tree builder.

Every ``clk_mem`` net above the leaves is marked as a clock net and routed
on met3 to met5 only. The trunk, the gate outputs and the nets of the roots
get a non-default rule of minimum width and double spacing. Double width is
not used, because it adds plate capacitance where the wire's resistance
costs less than 0.02 ns a stage. The spaced rule on the mid nets as well
left 4 to 12 gcells full at the mouths of the channels beside the small
SRAMs (runs F23 to F25), where the clock nets pushed data wires down to
met1. The leaf nets keep the default rule and layers.

The tree stage builds and balances the trees with every layer's capacitance
raised at the slow corner by the factor of section 13.5, since sign-off
extracts that corner with the kit's maximum rules and the placement estimate
otherwise reads the tree 0.7 ns early. The fast corner keeps the estimate as
it is. Timing repair after the tree reads the platform's values again, so
that the model changes the clock and nothing else.

From release 2.0 one placement region is used. Global placement first
gathers the ports unit (ports, remappers, register file and write arbiter)
in a box of its band at the north edge, and once the box is removed an
incremental global placement spreads the cells at the design's density.
From release 2.2 the first global placement is also routability-driven: with
the write buffer's entry registers renamed (section 21.3), timing-driven
placement alone put the entries' masks beside the cache and the mouth of
bank 0's south channel, and global routing left 32 gcells over (run H13).
Without the box the placer of run W6 put the write buffer in the north band
and the ports in the middle of the column, and the AHB address inputs
missed setup by 0.37 ns. Boxes kept to the end of global placement held the
cells at the boxes' density, and global routing overflowed, by 2,913 tracks
with boxes for the ports, cache and write buffer (run F11) and in 24 gcells
with the ports' box alone (run W7). Bank registers held in the write
channels left the bank trees no room for leaf buffers (run F1).

Each unit settles in the logic column between its SRAMs and its pins, so
after placement each gate moves to the middle of the box around the clock
pins that it drives. The bank gates thus stand where the bank registers in
the logic column and the SRAM clock pins at both edges of the bank column
balance.

Each gate is a ``sky130_fd_sc_hd__sdlclkp_4`` behind ``xip_clock_gate``, with
its test enable on ``scan_en``. The taps and their sinks are listed below.

========== ========================= ====================================== ==========================
Region     Gate instance             Place                                  Sinks
========== ========================= ====================================== ==========================
ports      u_clocks.u_gate_ports     north band of the logic column         2,025 flops
cache      u_clocks.u_gate_cache     south part of the logic column         2,224 flops, 4 SRAM clocks
bank0      u_clocks.u_gate_bank0     between bank 0 and its registers       130 flops, 8 SRAM clocks
bank1      u_clocks.u_gate_bank1     between bank 1 and its registers       130 flops, 8 SRAM clocks
wbuf       u_clocks.u_gate_wbuf      middle of the logic column             4,133 flops, 4 SRAM clocks
ramseq     u_clocks.u_gate_ramseq    east part of the logic column          71 flops
flashseq   u_clocks.u_gate_flashseq  west part of the logic column          61 flops
free       none                      north centre and south edge            235 flops
========== ========================= ====================================== ==========================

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

The clock tree is planned to the budgets below at the slow corner, which
section 13.5 derives stage by stage.

=================================================== =========== ===========
Quantity                                            Plan        Limit
=================================================== =========== ===========
clk_mem port to gate output                         1.6 ns
gate output to the latest sink                      1.6 ns
clk_mem latest sink, tree stage estimate            3.3 ns      3.7 ns
clk_mem insertion, extracted, with 5% variation     3.6 ns      4.0 ns
clk_mem skew with on-chip variation, ss and ff      0.50 ns     0.6 ns
clk_mem spread of the late arrivals, ss             0.25 ns
offset between the port regions' tap means          0.15 ns
port registers from the mean arrival                0.3 ns      0.3 ns
port registers with macros from the mean arrival    0.5 ns      0.5 ns
rck_ram and rck_flash skew with on-chip variation   0.2 ns      0.5 ns
clock-pin slew at tt, every flop and SRAM clock pin 0.12 ns     0.15 ns
=================================================== =========== ===========

Every limit holds at the slow corner with on-chip variation, and at the
fast corner too. The arrivals are timed with the SDC's derates, as
sign-off times every path: 5% added to each cell and net delay for the
late arrival and 5% taken off for the early one. The insertion is the
latest late arrival so timed. A skew with on-chip variation is the
largest, over every pair of clock pins of the clock (registers and SRAM
clock pins, in ``func``), of the late arrival at one less the early
arrival at the other, less the variation on the path that the two share,
which is the late less the early arrival at their last common pin. That is
how sign-off's timing checks see two registers clocked from the tree, so a
skew counted as the spread of the late arrivals alone leaves out the
variation of every stage below the last common pin. Releases up to 2.0
held the skew limits to that spread and reported the skew with variation
for information only (design review, finding K2); from release 2.1 the
limits are counted with variation, and the spread stays in the clock
table beside it. The clock report of releases up to 2.0 also added 5% to
late arrivals that already carried the SDC's derate, so its insertion
(3.768 ns for release 2.0) was counted with 10.25% over the nominal
delay; release 2.0's insertion counted once is 3.588 ns. Section 13.5
derives the plan figures.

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
through two flops on the free branch. The release of ``rst_mem_n`` is timed
into the synchronizer and the AHB port flops like an AHB input (section 13.4),
so all of them see it at the same edge, and the block is ready three cycles
after ``rst_mem_n`` rises. The synchronizer's output is also the ports'
ready flag (``ready`` in ``rtl/xip_ahb_port.sv``), which some ten logic
pins read; the placement stage gives the 4,391 clear and preset pins a
buffer of their own, so that the flag reaches the logic without passing
the reset's buffer tree. The capture FIFO write sides take ``rst_mem_n``
directly for assertion and release alike (section 8.4). A ``clk_mem`` reset clears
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
     - The next transfer is normal, though one whose setup phase is in the
       first ``pclk`` cycle can last one cycle longer (interface
       specification, section 7.1). The abandoned write is complete or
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
by ``rst_mem_n`` directly, and that release, like the one into the ``pclk``
reset synchronizer of the APB shim, is only bounded (section 13.4). The strobe may
still run for 8 ``clk_mem`` cycles after the chip select rises (interface
specification, section 5.4), and the chip select rises at the assertion, so
the assertion can meet a strobe edge. The release cannot, because the
16-cycle minimum length covers that strobe tail, so the strobe is quiet at
every release. The crossing is listed in the clock-domain report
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
about 1 to 3 ns deeper than the others at ss. Delay cells in front of the scan input of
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

The floorplan follows the data flow from the AHB ports on the north edge to
the PHY ports on the south edge. The core holds five columns, listed below
from west to east.

================ ========= ====================================================
Column           Width     Content
================ ========= ====================================================
bank 0           683 um    four 512x32 of ways 0 and 1, flush with the west
                           core edge
logic            505 um    every standard cell (493 um between the halos)
small SRAMs      480 um    from the south: tag 1, tag 0, write-buffer data low
                           and high, each centred on a bank row
east channel     40 um     vertical wiring between the small SRAMs and bank 1
bank 1           683 um    four 512x32 of ways 2 and 3, flush with the east
                           core edge
================ ========= ====================================================

The logic column holds, from the north, the AHB ports, remappers and register
file under the AHB pins, the write buffer beside its data SRAMs, the cache
control beside the tags, and the sequencers and capture FIFOs at the PHY pins,
flash in the west part and HyperRAM in the east part. Each unit keeps its
cells in one band because synthesis keeps the unit name on every cell
(section 7.1). The bank registers settle in the logic column between the read
channels and the cache.

Every macro turns its read port (address on the right edge in R0, data on the
top edge) to the logic column, so bank 0 is placed in R0 and MX and bank 1 and
the small SRAMs in MY and R180. Adjacent rows are mirrored, so each bank
channel and each gap of the small column holds two read ports or two write
ports. The read channels are 38.9 um and the write channel 32 um high,
because a read channel carries the read data and address of two rows and
about half the APB wires on met1 and met3 alone: met5 over a row cannot be
reached from the pins on its top and bottom edges. The gaps of the small
column (51 to 58 um) lie level with the channels of bank 1, which carry
bank 1's wiring through to the logic column. Every channel, gap and the
east channel carries a soft placement blockage, and from release 2.0 so do
the strips between the small column and the core's south and north edges
(run W3). Each SRAM's top edge lies
0.8 um above a multiple of 6.9 um, the small SRAMs on the grid step nearest
the middle of their bank row and the top one a step lower, which leaves
rows above it.

The write ports of the rows at the core edge, and the port-0 select, write
enable, clock and address pins on the outer edges of the bank columns and
on the east edge of the small column, have no row beside them for an
antenna diode. met5 is obstructed over those edges, so no wire comes down
onto such an input through via4 (runs F9 and F13).

The AHB pins, ``clk_mem`` and ``rst_mem_n`` (376 pins) lie on met2 within the
north edge of the logic column at 0.92 um, in port order (instruction west,
data centre, system east), with ``clk_mem`` in the middle. The 96 pins of
the south edge lie on met2 within the logic column: flash and ``rck_flash``
in the west part (5.52 um), the 19 scan pins in the middle (2.76 um) and
HyperRAM and ``rck_ram`` in the east part (5.06 um). The 83 APB pins,
``pclk`` and ``rst_apb_n`` enter on met3 on the west edge at 11.56 um. Their
wires cross bank 0 in its read channels, so the pins keep 190 um clear of
each way SRAM's port-0 side, where its select, write enable, clock and part
of its address lie on the outer edge, and are spread over both spans beside
the read channels. Pins on met5 kept the wires out of the channels but broke
the antenna side-area ratio (run F7). The floorplan script reports the pins
and tracks of every channel.

The power grid uses vertical met4 straps and horizontal met5 straps over the
core. A macro grid crosses every SRAM's met4 supply pins with met5. The met5
straps are about 1.6 um wide at a pitch of at most 80 um. Signals route on
met1 to met5, and the block supply pins are the met5 straps at the core
edge.

The outline is derived in section 13.8. The results are listed below.

================== ==============================================
Figure             Value
================== ==============================================
Core               2391.54 x 1781.60 um (4.261 mm\ :sup:`2`)
Die                2416.38 x 1808.80 um (4.371 mm\ :sup:`2`)
Aspect ratio       1.34 (core)
Row utilization    56.3% at the start of placement, 58.1% on the final layout (cells and taps, run S11)
================== ==============================================

The first floorplan (runs P1 to S4) stood the small SRAMs in pairs at the
sides of a 480 um corridor between the bank columns. It needed a core of
5.60 mm\ :sup:`2` at 27.9% utilization and is replaced by the arrangement
above.

11 Sizing
=========

The size parameter is ``WB_ENTRIES``, the number of write-buffer entries. It
accepts 20 to 64, and its default is 64. The data SRAMs keep 256 words at
every value. The first synthesis at 64 entries gave 45,758 cells (9,557
registers), and placement with scan, repair and the clock gates gave 63,585
cells without taps. This is below the plan's 80,000 placed cells at the top
of the range, so ``WB_ENTRIES`` stays at 64 and the planned size of this
specification is corrected to about 64,000 placed cells. The RTL of
section 16, with its change after the freeze, synthesizes with the unit
hierarchy kept to 64,831 instances (64,105 logic cells by sign-off's count,
9,749 registers) and places to about 60,200 cells without taps (run F14). No
logic is added to reach a count. The synthesized cell count stays far below
the locked ceiling of 130,000.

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
       underflow with a low almost-empty level, and write-one-to-clear. Each
       FIFO then drops two beats on consecutive strobe edges between two
       ``clk_mem`` edges, with ``clk_mem`` at 10.002 ns, and the overflow
       flag must be set
   * - ordering
     - forward from the newest entry, stall on partial cover, writes during
       a drain, victim fetch during a fill, misses to both devices in one
       set, collisions, and the cases of section 14, also at a second seed
       and a device latency of 6. Reads stalled on a partly covering entry
       while other ports write their line in every cycle must end within
       the wait of section 4.7, with at most two line reads and two line
       writes at the HyperRAM meanwhile. These are the starved read of the
       message model (word 1 written by two ports, word 0 read), a port
       that writes part of the read's own bus word, the line cached or not,
       and a read that stalls on a draining entry in the cycles around its
       free, with the writes starting after the read's decision. A load
       whose address phase is in its own store's data-phase cycle, on the
       data and system ports, with the line cached and with an older entry
       of the line draining, must return the stored bytes, forwarded in 5
       cycles where they cover its bus word. Every entry then holds a line with one byte lane missing
       from three bus words, and the reads of those words must wait for
       the drain.
   * - regions
     - every region alone at pages on and beside its bounds, and the first
       match among sixteen overlapping regions. A system port write held for
       room must drain to the device address of its cycle 1 while its
       region's ``OFFSET`` is written, and while the whole region is
       rewritten
   * - cache
     - RAM and flash lines in every way of every set, invalidation by
       drains and by ``CTRL.CACHE_INV``, four lines of an invalidated set
       kept together, and in every set a miss that spares the line read
       just before it (pseudo-LRU never chooses the most recently used way)
   * - cache_inv_fill
     - from release 1.2 (ECO 1): ``CTRL.CACHE_INV`` written with cycle *I*
       in every cycle of a line fill of each engine, from before the miss
       to after the tag write, with the line's device content changed
       before the write. Each word of the read in flight must be old or
       new, four reads after ``PREADY`` must return new content, and the
       line must be read from the device again exactly when its fill began
       at or before cycle *I*. Writes are 1 us apart, and the run prints
       how many trials landed before, during and after the fill

The gate enable check runs the ordering and resets_mem runs in a second top
that also reads the busy flops and regional gate enables of section 7.2.
Sign-off's mutant run builds its benches on a flattened netlist, in which
those names do not exist, so the check runs in CI on its own. In every
cycle from the 32nd with no AHB or APB transfer and both chip selects high,
every busy flop and every enable must be 0. In every cycle in which work
reaches a region (a read request, lookup, write, fill request, drain,
invalidation, ``CTRL.CACHE_INV`` or port response, and a line write into a
bank), that region's gate must be enabled. It fails on the cache busy flop
held set (sign-off's mutant 21), which no output shows.

Mutant 24 of sign-off's mutant run, the data port's retry response taken
out of ``response_any``, changes no output as long as the AHB master keeps
``HREADY`` equal to the port's ``HREADYOUT`` in its data phase, which every
bench master does. The equivalence checker gave no answer on it, and a
formal proof on a reduced model with that rule passes (run M2).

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

The pipeline model also checks the ``CTRL.CACHE_INV`` rule of interface
specification section 7.3. In a round the device content changes behind
the cache, and ``CACHE_INV`` then reaches the cache in any later cycle, once
or more. Every copy read from the device before the change is marked old,
and a lookup whose tag compare follows the round's first ``CACHE_INV`` must
not hit an old copy. The fill engine carries the stale flag of section 4.2,
with ``busy`` taken in the current cycle, and the cut ``INV_STALE`` removes
it. Without the flag the check fails within ten cycles: a fill reads its
line, the content changes, ``CACHE_INV`` arrives before the tag write, and
the waiting read hits the old line (case ``murphi_inv_during_fill``). To
keep the run within five minutes, the change is made in a cycle with no
other input and an empty write buffer, and no write is posted during a
round. A drain therefore never meets ``CACHE_INV`` in the model, and the
flash engine, the APB handshake and the resets of the rule are not
modelled. The model checks data only, not the stronger outcome that a line
whose fill started before cycle *I* stays invalid even with new data, which
the ``cache_inv_fill`` run checks by its device reads.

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

``rst_mem_n`` has the AHB input budget, and its release must meet recovery
and removal at the port flops and the ``clk_mem`` reset synchronizer within
the AHB window. The ``pclk`` reset synchronizer of the APB shim and the
capture FIFO write sides take it asynchronously, so their release is only
bounded, at 5 ns from the pin. The timer counts that bound from the
``clk_mem`` edge at the clock port, through the insertion and the 4.5 ns
budget, so the constraint is 13.5 ns at the 4.0 ns insertion limit.

13.5 Insertion and skew
-----------------------

The trees of the 55% floorplan up to run S10 put the latest register 5.16 ns
after the port at ss_100C_1v60, while the tree stage, on placement
estimates, read 4.40 ns for the same path. On S10's final layout the two
readings differ in the cell delays, not in the wires: every wire on the path
costs 0.003 to 0.03 ns either way, but each net's capacitance is larger in
the extraction, so every driver is slower. The ratio of extracted to
estimated wire capacitance over the ``clk_mem`` nets of S10 is listed below.

============================== ====== ============= =============
Nets                           Count  ss / estimate ff / estimate
============================== ====== ============= =============
leaf nets                      446    1.30          1.00
tree nets, default rule        83     1.34          1.04
tree nets, tree builder's rule 28     1.15          0.91
trunk nets, double width       25     1.51          1.15
============================== ====== ============= =============

The estimate thus matches the fast extraction (minimum rules) and reads the
slow one (maximum rules) 30% light. Layers are not the cause: the nets above
the leaves lie mostly on met3 and met4 in S10. The double-width trunk has the
largest ratio, since its plate capacitance grows with the width. The tree
stage therefore raises every layer's capacitance by 1.30 at the slow corner,
and the trunk and tree nets get minimum width with double spacing (section
7.1). The aim is that the tree stage's latest arrival lies within 0.15 ns of
the extracted one on the same layout.

The path to the latest sink at ss is budgeted below. Stage delays of a
``clkbuf_16`` are taken from S10's extraction, about 0.30 ns plus 1.1 ns per
pF of load: 0.42 ns for a leaf of 24 sinks and 0.53 ns for a buffer that
drives 0.2 pF of wire and pins.

===================================================== =========
Stage                                                 ss
===================================================== =========
port to root mux input, wire                          0.06 ns
root mux ``mux2_8``, nine head buffers beside it      0.45 ns
head buffer and branch of up to 1,700 um              0.55 ns
gate ``sdlclkp_4`` with up to four roots beside it    0.48 ns
root, driving up to 8 mids                            0.53 ns
mid, driving up to 8 leaves                           0.53 ns
leaf, driving up to 24 sinks                          0.42 ns
wires on the way                                      0.10 ns
latest sink of the slowest region                     3.10 ns
spread within a region, half                          0.15 ns
routing and ECO                                       0.30 ns
===================================================== =========

That is about 3.3 ns on the tree stage's estimate and 3.5 ns extracted, or
3.7 ns with 5% of on-chip variation, against the 4.0 ns limit. The banks'
branches are the longest, but their trees are two levels deep, a level less
than the largest regions. A layout is taken to detailed routing only when
the tree stage predicts 3.7 ns or less. The input and root mux took 0.70 ns
in S10 because the mux drove a 700 um spine of double-width wire (0.17 pF);
with the head buffers beside it, its load falls to about 0.07 pF.

Up to release 2.0 the skew target of 0.4 ns left 0.2 ns of the 0.6 ns
limit, counted as the spread of the late arrivals. Within a region, leaves
of equal size and mids of equal fanout keep the spread near 0.2 to 0.3 ns.
The first func ECO round read every ``clk_mem`` register and SRAM clock
pin on the extracted wires. A gate or tree buffer whose every sink arrived
more than 0.5 ns before the latest sink got delay cells in front of it,
from the gates down, until its latest sink came within 0.35 ns of the
latest one (release 2.1 changes this rule, as described below). A single pin still before that window then gets
clock buffers of drive 4 or more, held to the tree stage's 0.22 ns sink
slew. The latest pin is not touched, so insertion does not grow. The rck
trees are kept within 150 um of their pins and aimed at 0.2 ns against the
0.5 ns limit, because a target of 0.3 ns would use the whole window of their
port registers.

As built (run S11, extracted final layout), the tree stage predicted the
latest sink at 3.55 ns at ss and the extraction has it at 3.69 ns (3.88 ns
with 5% of variation); every region lies within 0.15 ns of its prediction.
On the path to that sink the port wire and root mux take 0.54 ns, the head
buffer and its 1,366 um branch 0.64 ns, the gate 0.51 ns, and the root, mid
and leaf below it 0.72, 0.81 and 0.47 ns. The mid drives eight leaves spread
over the cache region and is the slowest stage. The late arrivals of
``clk_mem`` spread by 0.494 ns at ss and 0.175 ns at ff. Counted with 5% of
variation (latest late arrival plus 5% less earliest early arrival less
5%), the skew is 1.025 ns at ss, which is also sign-off's ``clock_skew``
figure (0.794 ns in run S10). The first ECO round delayed 20 subtrees
(both bank gates, a bank root and 17 leaves) and three single pins.

Those figures of run S11 (and the 3.88 ns) count the 5% late derate
twice, as section 7.3 says.

**Skew with variation (release 2.1).** The budget below is derived from
release 2.0's final layout (run S13) at ss, with the clock report's
arrivals (SDC derates in force). At one corner every early arrival is
0.95/1.05 = 0.905 times the late arrival at the same pin, since both
derates act on the same delays. For a late pin *i* and an early pin *j*
whose last common pin is *c*, the skew with variation is therefore

    L(i) - 0.905 L(j) - 0.095 L(c) = [L(i) - L(j)] + 0.095 [L(j) - L(c)]

the spread of the late arrivals plus 0.095 times the late depth of the
early pin below the common pin. Pins of two regions share only the port
wire and the root mux, whose output is at 0.529 ns late (0.050 ns of
credit); pins of one region share the path down to its gate (or to the
free tap), and come out 0.1 to 0.2 ns lower. In S13:

========= ======== ======== ============ ============= ================
Region    Earliest Latest   Earliest     Latest less   Worst pair with
          late ns  late ns  early ns     the mux (ns)  region as late
========= ======== ======== ============ ============= ================
ports     3.106    3.405    2.810        2.88          0.560
cache     3.097    3.588    2.802        3.06          0.743
bank0     3.102    3.284    2.807        2.76          0.439
bank1     3.105    3.322    2.809        2.79          0.477
wbuf      3.102    3.364    2.806        2.84          0.519
ramseq    3.089    3.284    2.795        2.76          0.431
flashseq  3.160    3.347    2.859        2.82          0.502
free      3.098    3.302    2.803        2.77          0.457
========= ======== ======== ============ ============= ================

The earliest sinks of every region lie at 3.09 to 3.16 ns, which is the
floor of the first ECO round (0.5 ns before the latest sink), and the
unshared depth below the mux is 2.76 to 3.06 ns, so the variation term is
0.095 x (3.09 - 0.53) = 0.24 ns. The worst pair, 0.743 ns, is a cache
register at 3.588 ns against a ramseq register at 3.089 ns (late). The
late side is one group of cache registers (the stage-two address, fill and
invalidation state) and the port-0 and port-1 clock pins of tag SRAM 0,
all at 3.43 to 3.59 ns, below one mid buffer whose eight loads spread over
704 um (``cache_mid1_12``, 0.77 ns with 0.53 ns of slew at its far
leaves). The next latest sinks are a ports leaf at 3.405 ns, which the
first ECO round had delayed, and a cache leaf at 3.39 ns below the other
wide mid (477 um). Without the group the worst pair would be that ports
leaf against the ramseq register, 0.560 ns, 0.04 ns inside the limit.

Budget, at ss: with the latest sink at about 3.4 ns and every sink
within 0.20 ns of it, the earliest early pin stands 2.7 ns below the mux
and the variation term is 0.095 x 2.7 = 0.26 ns, so the skew with
variation is about 0.46 ns. That leaves 0.14 ns for the difference
between the flow's extraction and sign-off's and for the rerouting of the
later ECO rounds, which moved single subtrees by up to 0.1 ns in S13.
Every 0.5 ns of depth that is removed or shared below the mux buys about
0.05 ns. At ff the same spread is about 0.1 ns and the variation term
0.09 ns, so ff follows from ss.

The plan of release 2.1 keeps the tree's shape and takes two levers:

- A mid group whose loads span more than ``TREE_MID_SPAN`` (400 um) is
  cut at its widest gap until none does, so that no mid drives leaves
  700 um apart. The roots stand beside the gate and are exempt, since
  their loads are the mids spread over the region. On S13's sink places
  the cache gets 17 mids under 3 roots (13 under 2 before) and the
  write buffer 25 under 4 (23 under 3), where a port gate stood far from
  its mid's leaves. The cache group is then expected with the other cache
  mids, 3.3 to 3.4 ns.
- The clock balance of the ECO rounds aims at the pair, not at the latest
  pin alone: every sink more than 0.20 ns before the latest late arrival
  is brought within 0.10 ns of it. A gate or tree buffer is delayed as a
  whole only while its own latest sink stays within that aim, and the
  walk goes on down to mids, leaves and single pins. The balance runs in
  the first two func ECO rounds, the second on the routed and extracted
  wires of the first's cells, since a trial cell has no wire and came out
  up to 0.1 ns later once routed. Each round then repairs setup and hold
  at both corners, and the shift slack is checked after the last round.
  The latest pin is not touched, so insertion does not grow.

Levers not taken, with the reason:

- A trunk shared further before it splits. A shared stage of about
  0.3 ns between the mux and the head buffers earns 0.095 of its delay on
  every pair across regions, about 0.03 ns, and adds the same 0.3 ns to
  the insertion of the long branches. It is kept in reserve for a second
  attempt.
- Shallower trees below the taps. One level less in the cache and
  write-buffer regions takes about 0.5 ns off their depth and 0.05 ns off
  the variation term, but with at most 32 leaves under four roots it
  needs about 70 sinks a leaf in the cache and 130 in the write buffer,
  which break the 150 ps clock-pin slew at tt (147.3 ps today).
- Fewer delay cells ahead of the gates. They are 0.4 to 1.1 ns on the
  ports, bank 0, ramseq, flashseq and free branches and add their 5% like
  any stage, but they are what balances those taps against the long
  branches.

What the change must keep, at ss and ff: insertion at most 4.0 ns; every
regional and port gate enable's setup and hold (the ECO may delay a gate's
clock, which moves both); the port registers' window around the mean
arrival (0.3 ns, 0.5 ns with macros); the ramseq branch no later than
the balance window allows, with the HyperRAM outputs' margin (about 3 ns
after their 6.5 ns budget, section 7.3) shown again; the hit decision's
slack with the tag SRAMs on the cache tap; hold at the SRAM inputs;
clock-pin slew at tt at most 150 ps and clock-network slew within the
SDC's 1.0 ns; ``scan_clk`` in ``shift``, which passes the same tree below
the root mux and is balanced by its own ECO stage; and ``power_mw``
within 150 mW, to which the delay cells add a little clock power.

13.6 Gate enable path
---------------------

A gate sits at its tap, about 1.1 ns from the port, and the busy flops that
launch its enable sit at leaves about 3.1 ns from the port. The enable thus
loses about 2 ns of the 10 ns cycle. After the uncertainty and the gate's own
setup it keeps about 7 ns, of which about 6.3 ns remain for logic and wire.
This holds only with at most two logic levels and about 1 mm of wire, which
is why the enables are flat ORs of registered busy flops.

13.7 Gated fraction and cell count
----------------------------------

The flop counts of section 7.1 add up to 9,042 ``clk_mem`` flops, of which 235
are on the free branch, so 97.4% of them are behind a regional gate, against
the 90% required. The plan's unit estimates (about 12,170 flops, 39,000
synthesized cells and 49,000 placed) were set before synthesis, and section
11 gives the synthesized size. Each write-buffer entry is
about 190 cells, so the range of ``WB_ENTRIES`` moves the count by only about
8,000 cells, and section 11 applies.

13.8 Floorplan and pins
-----------------------

The twelve macros take 3.04 mm\ :sup:`2`, or 3.19 mm\ :sup:`2` with their
6 um halos. The synthesized netlist has 0.588 mm\ :sup:`2` of cells with the
scan flops counted, so 55% utilization needs 1.07 mm\ :sup:`2` of rows and a
core of 4.26 mm\ :sup:`2`. The die must stay within 4.4 mm\ :sup:`2`.

A bank column of four 416.5 um macros with two 38.9 um read channels and a
32 um write channel, each macro's top edge on the 6.9 um grid, is 1,781 um
high and sets the core height. The area then gives a width of 2,391 um, an
aspect ratio of 1.34. Two bank columns, one column of small SRAMs and the
east channel take 2 x 683 + 480 + 40 = 1,886 um, which leaves 505 um for the
logic column. Two
small SRAMs side by side with a corridor between them, as in the first
floorplan, would need 1,560 um between the bank columns, so the small SRAMs
stand in one column.

The channel track counts are listed below. A horizontal channel has met1
(0.34 um) and met3 (0.68 um) tracks, and the east channel met2 (0.46 um) and
met4 (0.92 um) tracks. The pins are those of the macro edges that face the
channel. met5 crosses each row with about 120 tracks less the power straps,
but it cannot be reached from pins on a row's top or bottom edge, since the
row blocks met4.

================ ======== ======= ====== =======================================
Channel          Height   Pins    Tracks Traffic
================ ======== ======= ====== =======================================
bank read        38.9 um  70      171    read data and address of two rows,
                                         about 42 APB wires
bank write       32 um    144     139    write data, mask and address of two
                                         rows (shared data nets), bank
                                         registers
small-SRAM gap   51-58 um 68/148  225    two read or two write ports, and
                                         bank 1's wiring of the channel level
                                         with it
east channel     40 um    60      130    small-SRAM and bank 1 address and
                                         clock pins, vertical wiring
================ ======== ======= ====== =======================================

The north edge of the logic column takes 376 pins in 493 um, one on every
second met2 track (0.92 um). The logic column has 1,071 met2 and 535 met4
tracks across it for the wiring between the ports and the units below them.
The west edge has 964 um beside bank 0 clear of the SRAM pins for 83 pins.

The starting utilization is the cell area of the scan netlist with its taps
over all rows at the start of placement: 56.3% (runs S7 to S11). Over the rows
outside the soft blockages of the channels (0.878 of 1.075 mm\ :sup:`2` on
run F14's layout) it is about 69%.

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
       that it covers is active, from the miss until the fill's tag is
       written.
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
       entry waits only for the entries its line held at the stall, so it
       ends within the bound of section 4.7 however often newer writes
       reach its line.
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

In release 1.1, lines of a fill in progress could be valid after
``CTRL.CACHE_INV``, so the write was safe only while both sequencers were
idle. ECO 1 (release 1.2) leaves such lines invalid (section 4.2). Each
write of ``CTRL.CACHE_INV`` that lands in a fill costs every read that waits
for it one more fill, and writes closer than 1 us apart can hold such reads
and the drains without bound (section 4.7).

The ``cache_inv_fill`` run sees cycle *I* and the tag write only through the
pins. It places cycle *I* by the rule of interface section 7.3 and sweeps
both edges that the synchronizer allows. Its data check catches only
trials whose fill took the old content, because the content changes before
the APB write starts, about 10 cycles ahead of cycle *I*. The device-read
count covers the other trials from the fill's first command beat on, and
neither check can tell the first six cycles after the miss apart. The run
does not cover a second write in one fill, the resets during the handshake,
a drain invalidation in cycle *I*, the instruction port, other ``LATENCY``
and ``DUMMY`` values, or contention from other traffic.

The address-phase decode of the AHB ports (window compare, ``HRESP`` and the
read start) runs in the cycle the address arrives. The 4.5 ns input budget
counts from the mean ``clk_mem`` arrival, and the 5% derates on that
insertion take some 0.25 ns from every input path, so the system port's
decode meets setup with little to spare (+0.085 ns at ss by sign-off on run
F14's layout, without the clock delay that earlier layouts gave those
registers). Registering the decode one cycle later, or a shorter tree, would
remove the weakness.

The ``clk_mem`` insertion meets its limit with 0.42 ns to spare at
ss_100C_1v60 in release 2.1 (3.584 ns with the 5% late derate; releases up
to 2.0 counted the derate twice, section 7.3). The
tree stage's estimate reads each region within 0.15 ns of the extraction,
but the banks, with their long root nets, read about 0.1 ns heavy and the
dense regions about 0.15 ns light, so the first ECO round must delay the
bank subtrees on the extracted wires.

From release 2.1 the skew limit is counted with on-chip variation
(section 7.3), and ``clk_mem`` meets it with 0.046 ns to spare at ss
(0.554 ns, section 20.2). The margin rests on the ECO's balance, whose
routed cells land up to 0.16 ns later than their trials, so a layout
change elsewhere can take the figure over the limit; the clock report of
``make signoff`` fails it then. Lifting the early sinks raised the mean
arrival from which the input budgets count, and the recovery of
``rst_mem_n`` at a port register keeps +0.050 ns at ss.

The clock-pin slew at tt is 146.1 ps against 150 ps (run S15; 139.8 ps in
run S11), less margin than the tree builder's trees had (120.8 ps, run S10).

Nets into SRAM inputs at the core edge and beside the channels have no row
for an antenna diode. met5 is obstructed over those edges, so that no wire
comes down onto such an input through via4, and the repair goes on for up to
five rounds after detailed routing. The layout tool's antenna check and
sign-off's can disagree on a net into an SRAM input (runs S5 and S6), so a
stage after the ECO runs sign-off's check and adds diodes at each pin it
finds. It relies on decap or fill cells near the pin. From release 2.1
the stage checks again, and a pin that the route to its diodes left over
the limit gets a buffer of its own (run S14).

Global routing left one track over on one gcell in the margin under the AHB
pins in runs F13 to S6, and none from run S7 on. The detailed router does not
check the minimum area of a hole enclosed by metal: run S5 had one such hole
in met4 and run S7 one in met3. A stage after the antenna stage therefore
lists every hole under the kit's minimum hole area on met1 to met5 with the
net whose wires enclose it, closes it with a patch of that net, and reads
the result again; the layouts of runs S8 to S11 had none.

From release 2.0 each SRAM port is clocked only when selected (section 19).
A port gate held open changes no output, since the unknown read data of an
unselected edge is never read, so no run of the locked bench can find it.
Only the project's gate enable check, which reads inside the design, does.
The lookup address into port 1 of the bank macros keeps +0.17 ns of setup
at ss in release 2.0, below the plan's budget of +0.6 ns (section 19.6),
and the clock-pin slew at tt is 147.3 ps against the 150 ps limit. The
placement of the logic column depends on the ports' box of section 7.1:
without it the write buffer took the north band and the AHB inputs missed
setup (run W6).

The testbench's random traffic still accepts the old or the new bytes for
a read whose address phase is in the cycle in which a write's data phase
ends, on any port, so only the directed load-after-store cases of the
ordering run hold a read to its own port's store. They cover the data and
system ports with a word or doubleword store that covers the read, and a
word read of the system port that waits for the drain. The cycle-1 page
is tested only for a held write. Reads that wait for ready, and read
retries, use the same page register without a directed test. The
overflow case of the fifo run places two drops 1 ps after and 1 ps before
two ``clk_mem`` edges in a zero-delay simulation, so it finds the toggle
fault only at that timing. The ordering run probes the write buffer's
cover with one byte lane missing at a time in 192 of the 2,048 pairs of
entry and lane, so a fault in one entry's lane can pass (sign-off's mutant
28 of run S20, entry 3 and lane 11).

16 RTL Freeze
=============

RTL freeze is declared on the RTL of commit ``b6b9e0d``. That commit changed
only how two register arrays are declared, so that the sign-off run's RTL
comparison pairs their registers by name (run S1); the logic is that of
commit ``c39c579``. After the freeze, an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.

The RTL changes after the freeze are listed below with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Reason
   * - ``xip_wbuf``: a stalled read waits only for the entries that its
       line held at the stall, and no drain starts while a released read is
       outstanding (section 4.4). A drain no longer waits for writes to its
       line. ``sunchales_xip`` passes the hit responses to the write buffer.
     - Design review case C3. A stalled read could be held off without
       bound by newer writes to its line (message model counterexample
       ``tests/cases/murphi_starved_read.json``), and a write to the head
       entry's line in every cycle kept that entry from ever draining.

Release 1.0 is declared on commit ``4a779bf``. Its clean-checkout
``make signoff`` (run S7) ended ``SIGNOFF FAIL`` with 28 checks passed and
one DRC marker (a met3 hole under the minimum area), and the project's clock
report missed the ``clk_mem`` insertion and skew limits (section 13.5), so
the block is not signed off. The open items stand in ``signoff/pending``.

After the release, a stage that closes metal holes under the minimum hole
area and a clock balance in the first ECO round (section 13.5) removed the
DRC marker and the skew miss; no RTL changed. The clean-checkout
``make signoff`` of commit ``fd4fb9c`` (run S10) ended ``SIGNOFF PASS`` with
29 checks passed, and the project's clock report missed only the
``clk_mem`` insertion limit (5.16 ns against 4.0 ns at ss_100C_1v60).

The clock structure of section 7.1 (head buffers, trees built by script,
the slow-corner wire model and the subtree balance after routing) then
brought the insertion to 3.69 ns, 3.88 ns with 5% of variation; no RTL
changed. The clean-checkout ``make signoff`` of commit ``3b891a9`` (run S11)
ended ``SIGNOFF PASS`` with 29 checks passed and every project check passed,
and ``signoff/pending`` is empty. Release 1.1 is declared on commit ``3b891a9``:
``signoff run --release`` on the build of run S11 ended ``SIGNOFF PASS``
with 30 checks passed.

ECO 1 (section 18) then changed ``xip_cache`` by a patch that ``make``
applies to a copy, and the layout of release 1.1 by edits on its routed
database, so that no fill that was running at a write of ``CTRL.CACHE_INV``
sets its line valid. The reason is review finding E2 and the failing run
``cache_inv_fill`` on release 1.1's RTL. The clean-checkout ``make signoff``
of commit ``cec1e77`` (run S12) ended ``SIGNOFF PASS`` for both release 1.1
(29 checks) and ECO 1 (30 checks), with every project check passed.
Release 1.2 is declared on commit ``cec1e77``: ``signoff run --release`` on
the ECO's configuration and the build of run S12 ended ``SIGNOFF PASS`` with
31 checks passed. Release 1.1 stays as it was declared on ``3b891a9``.

Release 2.0 (section 19) was built from synthesis on release 1.2's
floorplan after the review of section 5 of the review document. The
clean-checkout ``make signoff SIGNOFF_FLAGS=--record`` of commit
``1251695`` (run S13) ended ``SIGNOFF PASS`` with 29 checks passed and every
project check passed, and ``tb/pending`` is empty. Release 2.0 is declared
on commit ``1251695``: ``signoff run --release`` on the build of run S13
ended ``SIGNOFF PASS`` with 30 checks passed.

17 Hand-off Views
=================

The block is handed to the top level as the views below. ``make views``
writes them from the final layout database into ``build/views/``, and none
of them is committed. Each corner's timing model and each mode's
constraints at each corner come from a session of their own, because with
several corners loaded the fast model would take the slow corner's
clock-to-output and hide hold misses at the top.

============ ================================== =======================================
View         File                               Content
============ ================================== =======================================
Layout       ``sunchales_xip.gds``              final layout, pin shapes also on the
                                                drawing datatype
Abstract     ``sunchales_xip.lef``              pins, and obstructions as drawn on
                                                every layer
Netlist      ``sunchales_xip.v``                without tap, decap and fill cells
Parasitics   ``sunchales_xip_CORNER.spef``      ss_100C_1v60, tt_025C_1v80 and
                                                ff_n40C_1v95 with the max, nominal and
                                                min RC rules
Timing model ``sunchales_xip_CORNER.lib``       ``func`` mode at each corner
Constraints  ``sunchales_xip_MODE_CORNER.sdc``  ``func`` and ``shift`` at each corner
============ ================================== =======================================

17.1 Constraints
----------------

The block's port budgets count from the mean clock arrival at its
registers (section 13.4). The view constraints give every port delay as a
plain number against the clock at the block pin instead, so that the top
reads them without the project's helper. An input delay is the budget plus
the mean arrival of its clock at that corner, and an output delay is the
budget less it. The mean differs by corner, so there is one file for each
mode and corner, and each file lists the means it used. Every other
constraint, with the reason above each exception, is that of the mode's
own SDC. The shift files keep the procedures that find the registers below
each root mux, which need the block's netlist. Each file ends by
propagating its clocks, since its delays hold only for the routed tree.

Note that the means include the delay of the SDC's driving cell at the
clock port (0.06 ns at ss_100C_1v60), which the timing model leaves out.
Sign-off counts each budget from one register near the mean, at that
register's late arrival for a maximum delay and its early arrival for a
minimum. Its own port checks are therefore up to 0.29 ns tighter at the
inputs and up to 0.29 ns looser at the outputs than the view constraints
at ss_100C_1v60, and an output that just meets sign-off can miss at the top.

17.2 Timing model
-----------------

The model is timed from the ``func`` constraints without their driving
cells, which would otherwise count into every arc. Its arcs count from its
clock pins, so it cannot carry a ``set_max_delay -ignore_clock_latency``
bound, and it loses every exception to inner pins. On the layout of run R7
``rst_apb_n`` and ``scan_in[1]`` (whose chain starts in the ``pclk`` root)
show up to 1.9 ns more setup slack in the model than on the netlist. The
clears of ``rst_mem_n`` into the ``pclk`` reset synchronizer and the
capture FIFO write sides fall under the 5 ns crossing bound to ``rck_ram``
in the model and show up to 6.5 ns less. The top must time these three
ports on the netlist with the view constraints.

17.3 Checks
-----------

``make views-check`` reads every view back in OpenSTA, each in a fresh
session. Every view SDC must read without a warning with the netlist, keep
every constraint of the mode's own SDC but the port delays, move each port
delay by exactly the mean arrival it lists, and list means within 0.01 ns
of those the timer measures on the netlist and SPEF. At every corner the
model must time the same ports as the netlist, within 0.1 ns of slack at
every port whose worst path ends under no path delay bound.

17.4 Clock table
----------------

The clock arrivals by region below are generated by ``make clock_table``
from the final layout and the views' SPEF, and the limits of section 7.3
stand beside them.

.. include:: clock_table.rst

18 ECO 1
========

The files that this section names (``eco/``) stand at commit ``cec1e77``,
which builds release 1.2. From release 2.0 on, the RTL change and the bench
run are part of the sources.

ECO 1 makes release 1.2 from the routed layout of release 1.1. It implements
the rule of interface specification section 7.3 with the stale flags of
section 4.2, and changes nothing else. The RTL, scripts and sign-off
configuration of release 1.1 stay as they are, so ``make`` still rebuilds
that layout, and ECO 1 is a set of stages on its final database
(``eco/eco.mk``).

18.1 Change
-----------

The change is two patches, applied by ``make`` to a copy of the project in
``build/eco1/src``. The RTL patch (``eco/eco1_rtl.patch``) adds the two stale
flags to ``xip_cache`` and gates the valid set of the tag write with the
owner's flag, in 12 changed lines. The bench patch (``eco/eco1_tb.patch``)
adds the ``cache_inv_fill`` run of section 12.1 and lists it with the other
runs. The copy is synthesized by the flow's own synthesis step, and its
netlist is the reference of every equivalence check of the ECO.

18.2 Edit list and targets
--------------------------

Synthesis restructures the whole cache for a change of one signal, so the
two synthesized netlists cannot be compared gate by gate (64,915 cells for
release 1.1, 65,423 for the copy). ``eco/derive.py`` compares instead the
netlist of release 1.1's final layout with the copy's netlist by simulation
signatures, register by register, with registers and SRAM outputs matched by
name and scan held off. It finds the registers whose next state differs,
and the net of the old netlist that, replaced by a function of the new
registers, makes them all equal. The gates of that function are taken from
the copy's netlist down to nets that the old netlist already has. The edit
list is then checked on fresh random patterns against every register and
output. The result for ECO 1 is listed below.

====================================== ==========================================
Item                                   Edit list
====================================== ==========================================
new registers                          ``u_cache.fill_stale_q[0]``, ``[1]``
registers with a changed next state    246 of the 1,024 valid flops seen in the
                                       patterns, all behind one signal
rectified signal                       tag write into the valid flops
cells added                            2 registers, 1 ``and2b_4``, 1 ``a22o_1``,
                                       2 ``a21o_1``
cells removed or resized               none
pins moved                             17 valid-bit gates to the gated tag write
nets whose pins change                 about 25
check on fresh patterns                15,185 endpoints, 0 mismatches
====================================== ==========================================

The targets of the ECO's sign-off configuration follow from the edit list
and the layout rules of section 18.3. The edit list adds 6 cells, and the
layout may add one buffer for each of the 7 inputs of its gates that come
from existing nets, so at most 13 cells are added. None is removed, resized
or moved. The router reroutes each net whose pins change (at most 30, the
edit list's 25 and the buffers' own) and may move neighbours to clear
spacing, so at most ten rerouted nets are allowed for each, which is 300
nets or 0.5% of the design's nets. The targets were first set from the
edit list alone (6 cells and 250 nets) after run E6, and raised to these
figures when run E7 showed that the new gates need input buffers and
larger sizes. Random patterns exercise only a
quarter of the valid flops, so the edit list is no proof. Sign-off's
equivalence check of the final netlist against the copy's netlist, and the
copy's own proof of its routed netlist against the patched RTL, settle it.

18.3 Layout
-----------

``eco/layout.tcl`` reads release 1.1's final database and applies the edit
list. A new register takes the scan twin of its master, the clock net of a
register that shares its clock in the copy's netlist (its reference), a
place beside that register and a place in its scan chain just ahead of it.
Every other cell keeps its master, place and wires. A new gate takes the
nearest run of fill and decap cells that is wide enough near the centre of
its nets, its output net counted three times, and each of its inputs takes
the copy of its signal, through buffers or pairs of inverters, whose driver
lies nearest. A second pass moves a gate whose nets then centre more than
20 um away. An input that still lies more than 40 um from its driver is fed
through a new ``buf_2`` beside the driver, so that no existing net gains a
long wire and its slew stays as release 1.1 left it. Last, every new cell
takes size 2 when the nets it drives span more than 60 um of half
perimeter, and size 4 beyond 150 um, because at ss a size 1 output reaches
the 1 ns slew limit within about 150 um. These rules came from trial runs
of the layout stage (runs E3 to E6), in which the stale flags' outputs and
two existing nets that gained loads broke the slew limit. The nets whose
pins changed are routed again, and the base flow's antenna, hole and
finishing stages follow, so the sites that the new cells leave free are
filled again. The sign-off configuration ``signoff/sunchales_xip_eco1.toml``
holds the layout of release 1.1 frozen in ports, pins, outline, clock tree
and placement, and lists the two new registers as the only changes to the
clock tree.

18.4 Results
------------

Run S12 built ECO 1 from a clean checkout and signed it off
(``runs/E1_cache_inv_eco.rst`` compares every check with release 1.1). The
ECO added 12 cells (two registers, four gates and six input buffers),
removed, resized and moved none, and rerouted 207 nets, within the targets
of section 18.2. Every sign-off check and project check passed. The worst
setup slack at ss_100C_1v60 fell from +0.276 ns to +0.253 ns, on a
write-buffer path that holds no new cell, and every clock figure of section
7.3 is unchanged. The new registers are clocked within 4 ps of the
registers beside them.

19 Release 2.0: SRAM Port Clocks
================================

Release 2.0 is the block's first power recovery. It keeps the function of
release 1.2, the outline, the pins and every target of this specification,
including the hit latency of 4 cycles, and clocks each SRAM port only in
cycles in which that port is selected. The target is a workload power
(sign-off's ``power_mw``) of at most 150 mW, about 23% below release 1.2.

19.1 Power of release 1.2
-------------------------

The power of release 1.2 at the workload (run S12, 194.6 mW) is broken down
by group below. ``make power-table`` reads a whole sign-off run's final
layout, typical-corner parasitics, workload activity and instance power,
and writes the tables of this section. Its groups add up to sign-off's
``power_mw``.

==================================================== ========= =======
Group                                                Power     Share
==================================================== ========= =======
SRAM clock pins, energy of the SRAM views            57.8 mW   29.7%
SRAM figure of the limits, 6 or 4 mW for each macro  64.0 mW   32.9%
clock network (root muxes, trunk, gates, trees)      26.2 mW   13.4%
register clock pins                                  38.9 mW   20.0%
other register power                                 0.4 mW    0.2%
other logic                                          7.2 mW    3.7%
leakage                                              0.2 mW    0.1%
==================================================== ========= =======

The register clock pins are each register's internal power computed again
with its data, scan, reset and output pins held quiet. The tables of this
section stand as generated in ``doc/power/release_1_2/``.

The SRAM views charge a fixed energy at every edge of ``clk0`` and ``clk1``,
whatever the port's select, of 13.81 pJ for the 512x32 and 9.59 pJ for the
256x32. In release 1.2 both ports of every macro take their region's clock
in every cycle that the regional gate is open, which is 96.8% of the
workload's cycles for the banks and 98.2% for the cache and write buffer.
The sign-off limits add a fixed 6 mW for each 512x32 and 4 mW for each
256x32 (64 mW in all), the figures that the IR budget takes (section 13.9).
No design change reaches that part, so 58 mW of the 122.1 mW of the SRAMs
are open to gating.

19.2 SRAM port access
---------------------

The access rate of a port is the fraction of the workload's ``clk_mem``
cycles in which its select is set. The rates, and the power of each port
now and when clocked only in those cycles, are listed below.

====================== ==== =========== ========= =============
Macro                  Port Access rate Power now Selected only
====================== ==== =========== ========= =============
u_bank0.u_way0_{lo,hi} 0    2.29%       2.673 mW  0.063 mW
u_bank0.u_way1_{lo,hi} 0    0.36%       2.673 mW  0.010 mW
u_bank1.u_way0_{lo,hi} 0    0.20%       2.673 mW  0.005 mW
u_bank1.u_way1_{lo,hi} 0    0.06%       2.673 mW  0.002 mW
u_bank{0,1}.u_way*     1    22.47%      2.673 mW  0.621 mW
u_cache.u_tag0         0    3.39%       1.883 mW  0.065 mW
u_cache.u_tag1         0    2.20%       1.883 mW  0.042 mW
u_cache.u_tag{0,1}     1    22.47%      1.883 mW  0.431 mW
u_wbuf.u_data_{lo,hi}  0    14.35%      1.883 mW  0.275 mW
u_wbuf.u_data_{lo,hi}  1    4.15%       1.883 mW  0.080 mW
====================== ==== =========== ========= =============

Each row gives the figures of one macro's port, and the last column its
power when clocked only in cycles in which it is selected.

Every lookup reads port 1 of all eight data macros and both tag macros, so
these ports share one rate. Port 0 of the data macros is written only by
line fills, whose rate falls from way 0 of bank 0 to way 1 of bank 1
because the workload's hot lines fill the first ways first. The write
buffer's port 0 takes each posted write and its port 1 each forward and
drain read.

19.3 Expected power
-------------------

With every port clocked only when selected, the SRAM clock pins take about
6.8 mW in place of 57.8 mW, a saving of 51.0 mW. The 24 port gates add
about 0.2 mW, taken from the regional gates of release 1.2 (about 8 uW each
with their clock running) and the switching of one SRAM pin in selected
cycles only, with the short wire to the pin left out. The expected workload
power is thus about 144 mW, 6 mW under the target. The gating of the SRAM
ports alone reaches the target only with all 24 ports gated, since each
bank port left on its region clock would cost about 2.6 mW. No other group
is changed. The next largest groups, the register clock pins (38.9 mW) and
the clock network (26.2 mW), are left for a later release.

The figures of this section and of section 19.6 were read on release 1.2,
which is release 1.1's layout with ECO 1's cells. Release 2.0 is
synthesized, placed and routed afresh, so run B1 builds the sources of
release 1.2 through the same flow without the port gates, and its figures
are the baseline against which release 2.0's are judged.

19.4 Port clock gates
---------------------

Each SRAM wrapper holds one clock gate for each port, through the
project's gate wrapper ``xip_clock_gate`` (``sdlclkp_4``). Both gates take
the wrapper's clock, which is the region clock below the regional gate,
and the regional gates and their enable rule (section 7.2) are unchanged.
The enable of each gate is its port's select inside the wrapper (``cs0``
or ``cs1``), the same signal that the macro's ``csb`` input takes for the
same edge. The signals that drive the selects are listed below.

=========================== ===== ================================ ======================
Wrapper                     Count ``cs0`` (``u_gate0``)            ``cs1`` (``u_gate1``)
=========================== ===== ================================ ======================
u_bank{0,1}.u_way{0,1}_*    8     way write of the line fill       lookup (``lk_valid``)
u_cache.u_tag{0,1}          2     tag write or invalidation read   lookup (``lk_valid``)
u_wbuf.u_data_{lo,hi}       2     posted write (``w3_valid_q``)    forward or drain read
=========================== ===== ================================ ======================

The gate's latch takes the enable while the clock is low and holds it
through the high phase, so a selected edge reaches the macro and an
unselected one does not. Because the enable is the select itself, no cycle
can have a port selected with its gate closed, and the wrappers need no
assertion for it. The test enable of each port gate is tied low (section
19.7).

The two clock pins of a macro lie at opposite corners, 753 um apart on the
512x32 and 578 um on the 256x32, so each port has its own gate. A port gate
is placed at the row place nearest to the clock pin that it drives. Twenty
gates then stand within about 60 um of their pins. Port 0 of a bank macro
has its clock pin on the macro's outer edge, which lies on the core edge,
and for the four macros at the core's north and south corners the nearest
row is in the read channel, about 380 um away. A gate farther than 100 um
from its pin drives it through a ``clkbuf_16`` beside the gate, because the
gate alone would give that wire about 0.26 ns of slew at ss and 0.13 to
0.16 ns at tt, against the 0.15 ns limit.

19.5 Clock tree
---------------

A port gate takes the place of a leaf buffer. Its clock input is a load of
the tree level above the leaves, grouped by place with that level's leaf
buffers, and its output drives the SRAM pin alone. An SRAM clock pin thus
sees the level above the leaves and the gate, where a register sees that
level and a leaf buffer. At ss a ``sdlclkp_4`` with one SRAM pin takes 0.34
to 0.38 ns, and a leaf buffer with 24 sinks about 0.42 ns (section 13.5),
so these SRAM pins arrive with the registers of their region or up to
0.08 ns before them. A port gate hung on a leaf like a register would have
put the tag macros' pins of release 1.2 at about 4.1 ns, over the 4.0 ns
insertion limit. The four gates that drive their pins through a buffer
each take a top-level buffer of their own beside the regional gate, in
place of a root and a leaf, so that their pins see as many stages as the
registers and their long wire carries no other load. Hung with the other
port gates, these pins saw one stage more, behind a root whose net
spanned the bank, and were the latest of the block (run W1: 3.63 ns on the
tree stage's estimate, 0.58 ns after their region's mean; run W3: 3.86 ns,
with 0.81 ns of slew at the gate's input). Hung on the regional gate's
output instead, they lengthened that net by about 1,000 um and made both
bank gates about 1 ns slower, so that every other tap had to be delayed as
much (run W2: 4.62 ns predicted).

The tree stage balances the taps on the registers and the SRAM clock pins,
through the port gates. A layout of release 2.0 is taken to detailed
routing only when the tree stage predicts the latest ``clk_mem`` sink at
3.65 ns or less, which allows the 0.15 ns by which the estimate has read
light (section 13.5) and 5% of variation within the 4.0 ns limit. The
clock report lists the port gates apart from the regional gates, with the
distance to the pin, the insertion at the SRAM pin and the enable's setup
and hold slack at both corners.

19.6 Timing budgets
-------------------

The budgets below were set from release 1.2's final layout (run S12) at
ss_100C_1v60 and ff_n40C_1v95 with 5% variation, read by ``make
sram-timing``. They are planning figures, while the release must meet
sign-off's timing with no exception. Run B1 gives the baseline of the new
flow. The SRAM Liberty is typical only, so every figure that rests on an
SRAM arc is an estimate.

=========================================== ======== ======== ======== ========
Path                                        1.2      B1       2.0      Budget
                                            (S12)             (S13)
=========================================== ======== ======== ======== ========
tag read (port 1) to hit decision, setup    +2.04    +1.55    +1.57    +1.5
tag read (port 0) for invalidation, setup   +1.30    +1.23    +1.62    +0.9
bank data read to way select, setup         +0.94    +0.38    +1.45    +0.6
select into SRAM ``csb``, setup             +1.35    +0.83    +1.41    +1.0
address into SRAM, setup                    +0.90    +0.46    +0.17    +0.6
port gate enable, setup                     none     none     +0.95    +0.3
port gate enable, hold at ff                none     none     +0.56    +0.1
SRAM inputs, hold at ff                     +0.26    +0.27    +0.28    +0.1
registers, hold at ff                       +0.176   +0.175   +0.175   +0.05
clk_mem insertion with variation, ss        3.876    3.745    3.768    4.0
=========================================== ======== ======== ======== ========

Figures are in ns. The columns for release 1.2 and run B1 read each
layout with its sign-off parasitics, and so does the column for release
2.0 (run S13). The address into the SRAMs is the one path below its
budget. It is the lookup address into port 1 of the bank macros, and its
worst pin (``u_bank0.u_way0_lo``) keeps +0.17 ns. The new synthesis and
placement took it from +0.90 ns to +0.46 ns without the gates (run B1),
and the gates, which clock the bank read ports up to 0.3 ns earlier than
the leaves that drove them, took the rest. The same earlier clock gave the
bank data read 1.07 ns more. Sign-off's timing with 5% variation passes at
every corner.

A later SRAM clock takes from the read paths and gives to the input paths
one for one, and an earlier one does the reverse. Each SRAM pin moves by
the difference between its gate and the leaf that drove it in release 1.2,
which is 0.08 ns later for a pin that had a small leaf of its own (0.30 ns)
and up to 0.08 ns earlier for a pin on a full leaf. The read budgets leave
0.3 ns or more for that and for the new placement. The selects come from
registers (the lookup valid, the fill and tag write state and the write
buffer's stage flops), and none passes through the address-phase decode.
The gate samples its enable 0.34 to 0.38 ns before the macro, and its
latch setup at ss is 0.29 ns for a rising and 0.44 ns for a falling
enable, against about 0.11 ns for the macro's ``csb``, so the enable keeps
about 1.35 less 0.38 less 0.33, or +0.64 ns, and +0.54 ns where the pin
also moves 0.1 ns earlier. At ff the gate is clocked about 0.13 ns before
its pin, and its hold requirement is close to the macro's, which leaves the
enable about +0.3 ns of hold. The four buffered bank pins take port-0
writes only, so their later clock adds setup at their inputs and takes
about 0.05 ns of hold at ff.

19.7 Resets and scan
--------------------

The port gates have no reset. Every select is 0 in reset (section 8.1), so
no SRAM port is clocked while its logic is in reset, and the first
selected edge after a reset is the first edge at which a select is set.
While the region clock is stopped it is low, so each port gate's latch is
transparent and settles to the select's reset value. An access in the
first cycle after a reset is looked up through the same gates. The
regional gates of release 1.2 were closed in reset too, so the macros were
not clocked there either. ``rst_apb_n`` reaches no select.

The test enable of each port gate is tied low. In shift mode the gates thus
follow their selects, which come from logic behind the shifting registers
and change at random. An SRAM port may then read or write at random, but
no scan chain passes through a macro and SRAM content is not part of the
scan test, so shift is unaffected. Release 1.2 clocked every port at every
shift edge, and gates held open in shift would do the same for no use.
The enables are timed in shift mode at the ``scan_clk`` period like every
other path.

19.8 Read data of a port without a clock
----------------------------------------

In the kit's SRAM model a clock edge sets the read data of its port to
unknown one time unit later, and a selected read sets it to the word after
the falling edge. A port that is clocked but not selected, as in release
1.2, thus shows unknown data after each edge. A port without a clock keeps
the data of its last selected read. The design reads a port's data only in
the cycle after a selected read of that port (the tag compare and way
select after a lookup, the tag read of an invalidation, the forward and
drain staging after a write-buffer read), and stalls, retries and forwards
issue new reads, so it never reads the data of an unselected cycle in
either release. The gate-level simulation uses the same model, in which
the time unit is 1 ns, well above the offsets of 0.1 to 0.2 ns between the
SRAM and register clock pins.

The collision rule of section 4.8 is unchanged. A collision needs both
ports selected at one edge, and then both gates are open. The wrappers'
assertion is clocked by the wrapper's clock ahead of the gates and checks
every edge as before.

A port gate held open would change no output, because the unknown data of
an unselected edge is never read, so no bench run of the locked bench can
find it. The project's gate enable check therefore also checks, half a
nanosecond after each edge of each wrapper's clock, that each port's clock
is high exactly when its select was set for that edge.

19.9 Targets
------------

Release 2.0 keeps every target of the earlier sections and adds the power
goal of the sign-off configuration, ``power_mw`` at most 150 mW. The
workload's throughput figures (section 12.1) must be unchanged.

19.10 Results
-------------

Run S13 built release 2.0 from a clean checkout and signed it off
(``runs/W1_sram_port_gates.rst``). The workload power is 142.2 mW against
the 150 mW goal, 52.4 mW below release 1.2, and the workload's throughput
figures are those of release 1.2. The power of both releases is listed by
group below, from ``make power-table`` on runs S12 and S13.

============================================= ========= ========= =========
Group                                         1.2 (S12) 2.0 (S13) Change
============================================= ========= ========= =========
SRAM clock pins, energy of the SRAM views     57.82 mW  6.80 mW   -51.02 mW
SRAM figure of the limits                     64.00 mW  64.00 mW  0
clock network                                 26.18 mW  25.07 mW  -1.11 mW
  of which SRAM port gates                    none      0.09 mW   +0.09 mW
register clock pins                           38.92 mW  38.91 mW  0
other register power                          0.40 mW   0.41 mW   +0.01 mW
other logic                                   7.16 mW   6.84 mW   -0.32 mW
leakage                                       0.18 mW   0.18 mW   0
total (``power_mw``)                          194.65 mW 142.21 mW -52.44 mW
============================================= ========= ========= =========

The SRAM clock pins fell by exactly the derivation of section 19.3, and the
clock network lost the leaf buffers that had driven the SRAM pins, less
the 24 port gates and the 4 buffers of the far gates. The other groups
moved by 0.3 mW or less with the new synthesis and placement. The
generated tables stand in ``doc/power/release_2_0/``.

Every clock figure of section 7.3 holds. The latest ``clk_mem`` insertion
is 3.768 ns at ss with 5% of variation (3.876 ns in release 1.2), the skew
across regions is 0.499 ns at ss and 0.194 ns at ff, and 97.4% of the
``clk_mem`` flops are behind a regional gate. Every port gate enable keeps
+0.95 ns of setup at ss and +0.56 ns of hold at ff. The clock-pin slew at
tt is 147.3 ps against the 150 ps limit (139.8 ps in release 1.2). The
abstract's outline and
its 557 pins with their 656 shapes equal release 1.2's (``make
lef-compare``).

20 Release 2.1: Skew with On-chip Variation
===========================================

20.1 Change
-----------

Release 2.1 counts the skew limits of section 7.3 with on-chip variation
and closes the layout to them. The RTL, bench, floorplan, outline, macro
places, pins and grid are those of release 2.0. The layout flow changes
in three places:

- The tree plan holds each mid group to a 400 um span (section 7.1).
- The ECO's clock balance lifts every sink that lies more than 0.20 ns
  before the latest late arrival to within 0.10 ns of it, in the first
  two func rounds. A gate or tree buffer is delayed while its own latest
  sink stays within the aim, by a delay cell or by a smaller clock buffer
  in its place, and the second round swaps a first-round cell whose routed
  subtree went past the latest sink before the balance.
- The antenna stage checks again after its diodes and gives a pin that
  still breaks the rule a buffer of its own (run S14 failed sign-off on
  one such pin).

20.2 Results
------------

Run S15 built release 2.1 from a clean checkout and signed it off
(``runs/V1_skew_variation.rst``). The clock figures of both releases are
listed below, from the clock report on the extracted final layouts of runs
S13 and S15.

=========================================== ======== ======== ======== ========
Figure                                      2.0 ss   2.1 ss   2.0 ff   2.1 ff
=========================================== ======== ======== ======== ========
clk_mem skew with on-chip variation (ns)    0.743    0.554    0.277    0.270
clk_mem spread of the late arrivals (ns)    0.499    0.290    0.194    0.179
clk_mem insertion, latest late (ns)         3.588    3.584    1.270    1.334
mean clk_mem arrival at the registers (ns)  3.06     3.27     1.10     1.17
rck_ram skew with on-chip variation (ns)    0.102    0.101    0.049    0.049
rck_flash skew with on-chip variation (ns)  0.175    0.177    0.078    0.078
=========================================== ======== ======== ======== ========

The skew with variation meets the 0.6 ns limit at both corners, with
0.046 ns to spare at ss, but not the plan's 0.46 ns. The worst pair at ss
is a cache register at 3.584 ns, below a delay cell of the second ECO
round, against a ports register at 3.294 ns late (2.981 ns early) whose
leaf had no room for a cell. Cells that the balance put in came out up to
0.16 ns later once routed than in their trial, and the latest sinks of
release 2.1 lie below such cells. The best layout of
the work, run V2, read 0.523 ns with slower trials that made its ECO take
28.5 minutes; release 2.1's trials skip a cell whose smallest gain so far
exceeds the room, which keeps the ECO at 13 minutes and the CI run near
30 minutes.

Lifting the early sinks raised the mean ``clk_mem`` arrival, from which the
port budgets count, by 0.21 ns at ss. The worst setup check at ss is now
the recovery of ``rst_mem_n`` at a port register (+0.050 ns by sign-off,
against +0.171 ns for release 2.0's worst path), and the top must align the block's ``clk_mem`` pin to
the new mean arrival (integration notes, section 2).

21 Release 2.2: Register-Level Clock Gates
==========================================

Release 2.2 gates the clocks of the ``clk_mem`` registers that hold their
value through an enable. In release 2.1 every register behind an open
regional gate takes every edge, and the regional gates are open in 94 to
98% of the workload's cycles, so the register clock pins (38.9 mW) and the
clock network (25.6 mW) are the largest groups that the design can still
change. The target is a workload power (``power_mw``) of at most 120 mW,
which replaces the 150 mW goal of release 2.0. The bench, floorplan,
outline, macro places, pins and grid are those of release 2.1, and every
other target of this specification holds.

21.1 Registers of release 2.1
-----------------------------

The 9,043 ``clk_mem`` registers of run S15 are listed below by unit, from
the enable survey (``doc/power/release_2_1/enable_survey.rst``, generated by
``make enable-survey``). The survey finds each register's enable in the
synthesized netlist and reads its duty from the workload activity. The
power figures are the register's clock pin and its share of the leaf net.

============ ========= =========== ========= ========== ==========
Unit         Registers With enable Mean duty Clock pins Leaf nets
============ ========= =========== ========= ========== ==========
u_wbuf       4,165     4,013       2.2%      16.47 mW   4.35 mW
u_cache      2,226     2,153       3.0%      10.13 mW   2.64 mW
u_regs       1,873     1,831       0.1%      8.61 mW    2.36 mW
u_bank0/1    260       256         22.5%     1.00 mW    0.29 mW
u_port_*     347       207         22.5%     1.49 mW    0.46 mW
others       172       88          \-        0.77 mW    0.28 mW
total        9,043     8,548       3.2%      38.46 mW   10.38 mW
============ ========= =========== ========= ========== ==========

The other 708 registers of the netlist are on ``rck_ram``, ``rck_flash``
and ``pclk``, 512 of them the capture-FIFO storage. With every register
behind a gate that opens only with its enable, the survey estimates a
saving of 44.6 mW before the gates' own power.

21.2 Gated groups
-----------------

Each group below gets one clock gate in the RTL, through the project's gate
wrapper ``xip_clock_gate`` (``sdlclkp_4``), on the clock of its registers.
The registers keep their own load conditions, and a gate's enable covers
every condition under which a register of its group may load, so a gate
changes no value that the design holds. Every enable is a ``clk_mem``
signal. The duty and the saving are the survey's.

==================================== ===== ===== ======================================== ===== ========
Group                                Bits  Gates Enable                                   Duty  Saving
==================================== ===== ===== ======================================== ===== ========
write-buffer entry (line and mask)   3,392 64    ``write_select[i]`` (from the write       2.1%  16.5 mW
                                                 pipeline's registers)
write-buffer drain staging           288   1     ``stage_pending_q``                      4.1%  1.2 mW
cache fill line of each engine       256   2     ``fifo_pop[d]``                          5.9%  1.2 mW
cache valid bits, 8 sets             1,024 32    ``cache_inv``, a fill's valid write, a    0.0%  6.0 mW
                                                 fill start or an invalidation clear in
                                                 one of the sets
cache PLRU bits, 8 sets              768   32    a hit or fill start that updates one     0.3%  4.4 mW
                                                 of the sets
region registers (base, limit,       1,760 32    an APB access on the ``clk_mem`` side    0.0%  10.2 mW
offset, enable)                                  (``access``)
==================================== ===== ===== ======================================== ===== ========

The 7,488 gated bits are 82.8% of the ``clk_mem`` registers. The region
registers take the APB request's address and data from ``pclk`` registers
held through the handshake (section 8.1). Their gates therefore open on
``access``, the ``clk_mem`` strobe of any APB access, and not on the decoded
region, so that no gate enable starts on ``pclk``. The registers left
ungated, with the reason for each group, are:

- Synchronizer and reset-synchronizer stages, which must sample every edge.
- The lookup and write pipeline (``s2`` to ``s4`` registers of the cache,
  ``l2``, ``w2``, ``w3`` and ``f3`` registers of the write buffer), the port
  capture and response registers and the sequencers. They load in 14 to
  28% of the cycles, for about 2 mW in all, and their gates would stand on
  the paths with the least margin (the lookup address into bank 0, the CAM
  decision).
- The bank read registers (``way_data``), which load after every bank read
  (22.5% of the cycles), for about 1.0 mW.
- The capture-FIFO storage on ``rck_ram`` and ``rck_flash`` and the APB side
  on ``pclk``. A gate on the strobe side would add its delay to the strobe
  trees, against the 0.5 ns strobe skew limit and the HyperRAM input budget
  of section 13.4, and the ``pclk`` side holds about 100 registers at half
  the clock rate.
- The entry valid and draining flags and the queue pointers of the write
  buffer, control registers with several load terms, for 0.7 mW.

Synthesis was asked to infer clock gates with ``sdlclkp_4`` and inferred
none under the block's constraints, only without them. The gates are
therefore instantiated, which is an RTL change after freeze, made for the
power of section 21.6.

21.3 Test and equivalence
-------------------------

Each gate's test enable is ``scan_en``, as for the regional gates, so that
shift clocks every register. In capture (``scan_mode`` 1, ``scan_en`` 0)
a gate follows its enable. The new RTL is proved equal to release 2.1's
with the checker's rule that a library clock gate may stand for an enable
(``make equiv-gating``), which holds where each register's load implies
its gate's enable. Sign-off's equivalence proves the synthesized netlist
against the new RTL, and the routed netlist is proved against the RTL
in four steps (``make equiv-routed``): the RTL against the synthesized
netlist, each of these two netlists against a copy in which every copy of
a gate, and every gate of a group that synthesis gave one enable, test
enable and clock, is merged into one gate (register by register, the
other gates taken as copies of it), and the two merged netlists against
each other. The placement and tree stages copy gates (section 21.4) and
the placement stage may move a register to another gate of its group (the
register file's 32 regional gates share one enable), which left a single
job without an answer (run H17, ``runs/H17_routed_equivalence.rst``). The
register-by-register steps assume that a copy powers up as its gate; each
gate's latch takes its enable in the first low phase of its clock. A
testbench check
(``tests/bench/tb_register_gates.sv``) asserts that a closed valid or PLRU
gate never drops a change of its bits, since those enables are derived from
the next-state terms. The other enables are the load conditions themselves
or, for the region registers, wider.

Where a gate's registers are the elements of an array, they are declared in
the gate's generate block, and the array is a wire that reads them: the
write buffer's ``g_entry[i].line_q`` and ``mask_q`` and the cache's
``g_fill[d].data_q``. Written element by element on several clocks and read
at a variable index, the arrays were kept as memory cells by a plain read of
the RTL, which sign-off's RTL register check could not use (run S17);
``tests/test_rtl_memories.py`` fails on any memory cell in the RTL.

21.4 Gates in the tree
----------------------

A register-level gate stands among its registers in the place of a leaf
buffer, and the tree above drives its clock pin, so no level is added. An
``sdlclkp_4`` drives like a ``clkbuf_4``. Into 0.035 pF, about eight clock
pins and their wire, it gives 0.20 ns of slew and 0.45 ns of delay at ss
(0.12 ns of slew at tt), against 0.42 ns for a leaf buffer of 24 sinks
(section 13.5). The placement stage therefore groups the registers of each
gate after global placement, so that at most 12 registers and a load of
0.035 pF (their clock pins and a Steiner estimate of their wire) fall on
one gate (``REGISTER_GATE_SINKS``, ``REGISTER_GATE_LOAD``). A group is cut
at the widest gap between its registers, and small groups join their
neighbours where the two still fit. Gates on one clock, enable and test
enable form a pool, whose registers are grouped together (the region
gates, which share ``access``). Each group takes a gate of its pool, or a
copy of the pool's first gate on the same clock, enable and test enable
(``<gate>_copy<k>``), placed at the middle of its registers and legalized
with the design. A gate's registers spread over some 110 by 310 um, so the
163 gates became about 1,180 gates and copies of 6.4 registers on average
(runs H2 and H6). The tree stage splits a gate, or a leaf buffer, whose
registers see more than 0.22 ns of slew at ss, before and after its
repair. Each gate is a load of the tree plan's level above the leaves, as
an SRAM port gate is. The routed wires read more slew than the placement
estimate, and later edits of the ECO's clock balance can raise a leaf's
input slew, so every func ECO round checks the register clock pins again on
its last extraction: a gate or leaf buffer whose registers see more than
0.22 ns at ss takes the next larger cell of its kind (``sdlclkp`` 1 to 4,
``clkbuf`` 2 to 16), and a ``clkbuf_16`` leaf of 8 sinks or more is split
in two (``flow/eco_clock_slew.tcl``).

The write buffer then has about 690 loads on that level (640 gates and
copies, 45 leaves of ungated registers and 4 port gates), which two levels
of 8 loads under four roots cannot hold. Up to six roots stand beside a
regional gate (``TREE_GATE_FANOUT``), and a tree that two levels of 8 loads
under them cannot hold takes the fanout that does, with a fifth to spare
for the span cuts: 12 for the write buffer, 8 elsewhere. A layout is
stopped at the tree stage if any region's tree has a third level above its
gates and leaves. A fanout of 12 in every tree gave roots and mids whose
routed delay came out up to 0.45 ns over the tree stage's estimate
(run H8).

21.5 Timing budgets
-------------------

The budgets at ss and ff are listed below against release 2.1's figures
(run S15).

=============================================== ========== ========== =====
Figure                                          2.1 (S15)  Plan 2.2   Limit
=============================================== ========== ========== =====
clk_mem insertion with variation, ss (ns)       3.584      3.72       4.0
clk_mem insertion with variation, ff (ns)       1.334      1.40       4.0
clk_mem skew with on-chip variation, ss (ns)    0.554      0.50       0.6
clk_mem skew with on-chip variation, ff (ns)    0.270      0.27       0.6
enable setup, valid groups, ss (ns)             none       +0.9       0
enable setup, other groups, ss (ns)             none       +2.0       0
enable hold, ff (ns)                            none       +0.1       0
worst setup at ss, ``rst_mem_n`` recovery (ns)  +0.050     +0.050     0
=============================================== ========== ========== =====

The insertion grows by the gate stage in place of a leaf buffer (0.45 ns
against 0.42 ns at ss) and by the mids of 12 loads in place of 8 (about
0.05 ns at each of two levels), 0.13 ns with 5% of variation. The skew with
variation is the spread of the late arrivals plus the variation below the
root mux, 10% of about 2.9 ns or 0.29 ns at ss, so the plan of 0.50 ns
needs the spread held to 0.21 ns, against 0.29 ns in release 2.1. The ECO
balance therefore lifts every sink more than 0.15 ns before the latest to
within 0.07 ns of it (``ECO_CLOCK_WINDOW``, ``ECO_CLOCK_AIM``; 0.20 and
0.10 ns in release 2.1). With release 2.1's spread the figure would be
about 0.58 ns, within the limit but over release 2.1's 0.554 ns, which
release 2.2 must not exceed.

A gate is clocked ahead of its registers by its own delay, so its enable has
that much less time than a register's data input. An enable launched at a
register's late arrival (about 3.8 ns at ss) reaches a gate whose clock
arrives about 2.8 ns early, so of the 10 ns period it keeps about 8.3 ns
less the latch setup (0.29 ns for a rising enable, 0.44 ns for a falling
one, section 19.6), the setup uncertainty and the launch. Most enables are
a decode and an OR of registered terms. The valid groups' invalidation
clear starts at the tag SRAM's port-0 read (+1.62 ns into the valid
registers in run S13), and as a gate enable it loses the gate's lead and
the latch setup, about 0.7 ns, which leaves about +0.9 ns. At ff a gate's
clock leads the registers that launch its enable by about 0.17 ns, which
adds to the hold margin. A gate that the ECO balance delays as a whole
loses that lead again, before the round's hold repair.

The gated registers arrive with the other registers of their region, since
the tap balance holds each region's mean to the block's. The mean arrival,
from which the port budgets count, thus rises with the insertion, by about
0.1 ns at ss, and the top aligns to it as for release 2.1 (integration
notes, section 2). The ungated port registers stay within the 0.3 ns (ss)
and 0.5 ns (ff) of the mean that sign-off's clocks check allows. The
recovery of ``rst_mem_n`` at a port register, release 2.1's worst setup
check, must keep its +0.050 ns. The CAM search launches from the gated
entry registers into the ungated decision registers, and loses the 0.03 ns
by which a gate is slower than a leaf.

21.6 Expected power
-------------------

The expected change of each part at the survey's duties is listed below.

============================================= ===========
Part                                          Change (mW)
============================================= ===========
register clock pins, 7,488 gated registers    -30
leaf nets of those registers (pins, wire)     -8
leaf buffers that the gates replace           -3
gates and copies, about 1,100 at 3.9 uW       +4
level above the gates, about 30 more mids     +2
balance delay cells, as in release 2.1        0
============================================= ===========

A closed gate costs about 3.9 uW, the mean of release 2.1's SRAM port
gates, which are closed in most cycles. The level above the gates drives
about 1,100 gate clock pins in place of about 370 leaves. The expected
``power_mw`` is about 108 mW, 12 mW under the target.

21.7 Results
------------

Run S17 built the release 2.2 candidate from a clean checkout
(``runs/H1_register_gates.rst``). The workload power is 106.29 mW against
the 120 mW target, with the register clock pins at 7.29 mW (38.91 mW in
release 2.1) and the clock network at 20.41 mW (25.56 mW), 3.61 mW of it in
the 1,316 gates and copies. Every register-level enable meets setup at ss
(+1.798 ns) and hold at ff (+0.563 ns), setup at ss keeps +0.089 ns and
hold at ff +0.183 ns. The ``clk_mem`` insertion is 4.080 ns at ss against
4.0 ns, and the skew with on-chip variation 0.738 ns against 0.6 ns, with
the latest sink below delay cells of the ECO's balance. Sign-off's RTL
register check could not read the RTL, whose per-element gated arrays its
reader keeps as memories. Release 2.2 is therefore not declared. The
figures against release 2.1 are listed in the run record.

Run S19 built the second candidate (commit ``4f0373e``,
``runs/H12_balance_edits.rst``), with the gated array registers in their
generate blocks (section 21.3) and routability-driven placement (section
7.1). Sign-off's RTL register check passes on it, and the mutant run kills
28 of 30 mutants. Its layout misses more than S17's: setup at ss by
0.044 ns (the ports' regional gate enable from ``u_cache.busy_q``), the
clock slew limit of 1.0 ns at ss on 12 pins (1.037 ns at two write-buffer
mid buffers), the
150 ps clock-pin slew at tt on 28 pins (155.6 ps), and the ``clk_mem`` insertion (4.355 ns at ss) and skew with on-chip
variation (1.018 ns at ss; 0.344 ns at ff) by more than S17. The
ECO balance's trials come out later once routed, for the reasons run H12
found: every tree net that an edit changes is laid anew. A balance that
changes no tree net (edits after the gates) took some 1,900 cells and
left the router short of tracks at bank 0's south channel (run S18).

Candidate 3 (commit ``e56c3aa``, run S23, ``runs/H22_ready_and_clock_slew.rst``
after ``runs/H18_repairs_layout.rst``) repairs four faults of the RTL and
constraints (sections 3, 4.4, 4.6 and 6). Its layout keeps a site free at
each side of every cell during global placement, gives the reset's clear
and preset pins a buffer of their own (section 8.1), repairs slew and
capacitance on the global routes with the scan controls freed, holds the
register clock-pin slew in every func ECO round (section 21.4) and trims
the latest ``clk_mem`` sinks after the func ECO without taking any sink
before the block's earliest. The sign-off command passes on it: setup at
ss +0.185 ns, every gate enable met at both corners, the clock-pin slew at
tt 137.4 ps, the rows 61.2% placed, 106.14 mW. The ``clk_mem`` insertion
(4.030 ns at ss) and the skew with on-chip variation (0.656 ns at ss) miss
their limits of section 7.3; the latest sinks lie below the cache root,
whose subtree spans 0.34 ns below balance cells of the ECO's first round
that no faster cell can replace. Release 2.2 is therefore not declared.

