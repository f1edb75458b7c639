.. ============================================================================
.. interface.rst    Ports, registers and ordering of Sunchales-XIP
.. ============================================================================

=====================================
Sunchales-XIP Interface Specification
=====================================

1 Overview
==========

Sunchales-XIP connects three AHB-Lite masters of the display MCU to one
HyperRAM and one octal flash device. The block is the module
``sunchales_xip``. All transfers on the AHB ports are in the ``clk_mem``
domain, the register file is reached over APB on ``pclk``, and read data from
each device returns on that device's PHY read strobe.

This document defines what is seen at the ports and in the registers. It is
complete enough to build a testbench from. Internal structure is in the
design specification.

1.1 Conventions
---------------

Byte order is little endian everywhere: byte *k* of a 64-bit word is bits
``8k+7:8k``. A *line* is 16 aligned bytes of device address space and a
*write-buffer line* is 32 aligned bytes. Cycle numbers count ``clk_mem``
rising edges, and cycle 0 of a transfer is its AHB address phase. A signal
is *registered* when it comes straight from a flip-flop.

2 Clocks and Resets
===================

2.1 Clock inputs
----------------

The five clock inputs are listed below. All are rising-edge clocks.

============= ========= ===================================================
Port          Period    Use
============= ========= ===================================================
clk_mem       10 ns     AHB ports, cache, write buffer, sequencers, registers
rck_ram       10 ns     HyperRAM read strobe, asynchronous to clk_mem
rck_flash     10 ns     flash read strobe, asynchronous to clk_mem
pclk          20 ns     APB port, asynchronous to clk_mem
scan_clk      40 ns     scan shift only
============= ========= ===================================================

``rck_ram`` and ``rck_flash`` are strobes, not free-running clocks. They are
allowed to run only around read data, as section 5.4 states. The ``rck``
period may not be shorter than 10 ns.

2.2 Reset inputs
----------------

Both resets are active low and asserted asynchronously.

=========== ============ ========================== =======================
Port        Domain       Minimum length             Release
=========== ============ ========================== =======================
rst_mem_n   clk_mem      16 clk_mem cycles          synchronous to clk_mem
rst_apb_n   pclk         4 pclk cycles              any time
=========== ============ ========================== =======================

``rst_mem_n`` is the AHB reset of the three masters, so its release is
synchronous to ``clk_mem`` as the AHB protocol requires. The release has the
timing of an AHB input, from the ``clk_mem`` edge to 4.5 ns after it, counted
at the mean clock arrival at the block's registers. ``clk_mem`` must run
during the whole reset. ``pclk`` must run during ``rst_apb_n`` and for at least
4 cycles of any ``rst_mem_n``. Outside these windows ``pclk`` may stop while
no APB transfer is in flight. The 16-cycle minimum covers the internal
reset synchronizer, the strobe tail of section 5.4 and the APB handshake.

2.3 What each reset does
------------------------

``rst_mem_n`` resets the whole ``clk_mem`` domain and both capture FIFOs:

* every register of section 7 returns to its reset value, so the RAM
  regions are disabled and the flash regions return to their boot map;
* every cache line becomes invalid and every write-buffer entry is
  discarded, so posted writes that have not reached the HyperRAM are lost;
* ``ram_cs_n`` and ``flash_cs_n`` rise at once and every PHY output takes
  its idle value of section 5 and 6 while the reset is low;
* the AHB outputs are ``HREADYOUT`` = 1, ``HRESP`` = 0 while the reset is low;
* an APB transfer that is in flight when the reset falls, or starts while it
  is low, ends with ``PSLVERR`` = 1 and has no register effect, unless its
  ``PREADY`` is already high when the reset falls. One that
  starts in the 8 ``pclk`` cycles after the release ends either so or
  normally, and the testbench must accept both.

The block is *ready* three ``clk_mem`` cycles after ``rst_mem_n`` rises. An
AHB address phase in any cycle after the release is accepted on the bus, and
the block holds its data phase in wait states (``HREADYOUT`` = 0) until it is
served. No transfer is completed unserved, and none is dropped.

``rst_apb_n`` resets only the APB side, whose outputs are 0 while it is low.
The registers keep their values. An APB transfer that is in flight when
``rst_apb_n`` falls is abandoned on the APB side. The register it addressed is
then either written completely or left unchanged, never partly written. A
transfer may start in the first ``pclk`` cycle after ``rst_apb_n`` rises.

2.4 Modes
---------

The block has two modes, selected by two inputs.

========== ============= =========== =====================================
Mode       scan_mode     scan_en     Behaviour
========== ============= =========== =====================================
func       0             0           normal operation on the four functional clocks
shift      1             1           every flip-flop is in one of eight scan chains clocked by scan_clk
========== ============= =========== =====================================

In shift mode both resets are held released inside the block and every
regional clock gate is open. Other combinations of the two inputs are not
supported.

3 AHB-Lite Ports
================

3.1 Signals
-----------

Each port is an AHB-Lite slave interface. The ports differ in data width and
in the presence of write data.

========================= ========== ========== ========== =====================
Signal (suffix)           ``ahb_i_`` ``ahb_d_`` ``ahb_s_`` Direction
========================= ========== ========== ========== =====================
hsel                      1          1          1          in
haddr                     32         32         32         in
htrans                    2          2          2          in
hwrite                    1          1          1          in
hsize                     3          3          3          in
hburst                    3          3          3          in
hprot                     4          4          4          in
hmastlock                 1          1          1          in
hready                    1          1          1          in
hwdata                    none       32         64         in
hrdata                    32         32         64         out
hreadyout                 1          1          1          out
hresp                     1          1          1          out
Pins                      82         114        178
========================= ========== ========== ========== =====================

The ports are ``ahb_i_`` (CPU instruction fetch), ``ahb_d_`` (CPU data) and
``ahb_s_`` (system: display and DMA). ``hwrite`` is present on ``ahb_i_`` so
that a write there can be answered with ERROR. All outputs are registered,
with at most one gate after the flip-flop.

3.2 Transfers
-------------

An address phase is taken when ``hsel``, ``htrans[1]`` and ``hready`` are 1 at
a rising edge. ``htrans`` NONSEQ and SEQ are handled alike, and every beat of
a burst is an independent transfer. ``hburst``, ``hprot`` and ``hmastlock``
are ignored. ``hsize`` may be byte, halfword or word on all ports, and also
doubleword on ``ahb_s_``. Transfers must be naturally aligned.

A read returns the whole aligned bus word that holds the addressed bytes. A
write updates only the bytes that ``haddr`` and ``hsize`` select.

Each port has at most one transfer in its data phase. The data phase ends at
the first rising edge with ``hreadyout`` = 1. ``hresp`` = 1 marks the two
cycles of an ERROR response: the first with ``hreadyout`` = 0, the second with
``hreadyout`` = 1.

3.3 Latency
-----------

The latencies below hold for a port that meets no other request for the same
resource. A cycle count is from the address phase (cycle 0) to the cycle in
which ``hreadyout`` = 1 ends the data phase.

=================================== ========== ===========================
Transfer                            Cycles     Condition
=================================== ========== ===========================
read, cache hit                     4          no write-buffer match
read, forwarded from write buffer   5          newest match covers the read's bus word
posted write                        1          write buffer has four free entries
write ERROR                         2          section 4.3
read ERROR                          2          section 4.3
read miss, HyperRAM                 <= 38 + L  device idle, L = ``LATENCY``
read miss, flash                    <= 38 + D  device idle, D = ``DUMMY``
=================================== ========== ===========================

The read-miss figures are bounds for any strobe timing that section 5.4
allows: 3 cycles to the start of the fill, 30 + L (or 30 + D) to its tag
write and 5 to the end of the data phase. A read whose address phase is in the
cycle in which its port's write ends its data phase has the same
latencies, and is forwarded in 5 cycles when the write buffer's newest entry
of its line, with that write's bytes, covers its bus word. The read-hit latency is 4
against the specification's limit of 5. Three
ports together reach at most 0.75 read hits a cycle, because each port has one
transfer outstanding. The block accepts one read lookup and one write every
cycle.

3.4 Wait states
---------------

A port holds a data phase in wait states in the following cases:

* a read missed in the cache, and waits for its line fill, and for a new
  fill when ``CTRL.CACHE_INV`` left that fill's line invalid (section 7.3);
* a read matched a write-buffer entry that does not cover it alone
  (section 4.5), and waits for the matching entries to drain;
* a write found fewer than four free write-buffer entries, or another
  port's write, one that ends in ERROR included, was granted the write path
  in the same cycle;
* the block is not ready after ``rst_mem_n`` (section 2.3).

Ports are served round robin when they meet on the read lookup or on the
write path. No port waits for more than two other grants in a row.

4 Address Map
=============

4.1 Windows and regions
-----------------------

Each device has a *code window* and a *data window*, and each window has eight
*regions*. A region maps a range of AHB addresses with 4 KB granularity onto
the device's 64 MB address space:

* it matches when it is enabled and ``BASE`` <= ``haddr[31:12]`` <= ``LIMIT``;
* the device address is ``{haddr[25:12] + OFFSET[25:12], haddr[11:0]}``,
  where the sum wraps modulo 2^14.

The instruction port searches the two code windows, and the data and system
ports search the two data windows. The search order is the RAM window's
regions 0 to 7, then the flash window's regions 0 to 7, and the first
matching region wins.

4.2 Reset map
-------------

After reset, region 0 of the flash code window and region 0 of the flash data
window are enabled with ``BASE`` = 0x10000, ``LIMIT`` = 0x13FFF and
``OFFSET`` = 0, so AHB addresses 0x1000_0000 to 0x13FF_FFFF read the flash from
device address 0 on all three ports. Every other region is disabled.

4.3 ERROR responses
-------------------

The following transfers end with an ERROR response and have no other effect:

* any transfer whose address matches no enabled region of the port's windows;
* a write that matches a flash region;
* any write on the instruction port.

Every transfer is decoded in its address phase, so its ERROR starts in cycle
1 and a write that ends in ERROR creates no write-buffer entry. An address
phase taken before the block is ready (section 2.3) gets its ERROR once the
block is ready, in place of cycle 1. An ERROR read
returns ``hrdata`` = 0.

4.4 Register changes under traffic
----------------------------------

A region register write takes effect for every address phase that starts
after the APB transfer that wrote it has completed. An address phase before
the ``pclk`` edge that samples the transfer's setup phase sees the old value,
and one from that edge to the cycle of the completion sees the old or the
new value.
A request that waits for a fill or a drain keeps the device address that it
resolved first.

4.5 Cache and write buffer as seen at the ports
-----------------------------------------------

Reads of either device are cached in 16-byte lines. Writes go only to the
HyperRAM, through a posted write buffer of ``WB_ENTRIES`` entries (64 in this
design) that each hold one 32-byte write-buffer line with a byte mask. A
completed write is visible to every read whose address phase starts after the
write's data phase has ended, on any port, and to a read of the write's own
port whose address phase is in the cycle in which the write's data phase
ends:

* a read whose write-buffer line has no entry is served from the cache, or
  fetched from the device;
* a read whose write-buffer line has an entry is forwarded from the newest
  entry when that entry alone holds every byte of the read's bus word, in 5
  cycles;
* otherwise the read waits until the entries that its write-buffer line held
  when the read stalled have been written to the HyperRAM, and is then
  served from the cache or the device. Entries that the write-buffer line
  gets after the stall are not waited for.

The cache holds only data that equals the device or an older value that no
entry overrides, so the flash never needs a write-back. Software that changes
the flash contents outside the block must invalidate the cache (section 7.3).

4.6 Requests that meet
----------------------

The outcome of requests that meet on one address or resource is given below.
"Free" means that either order can result, and the testbench must accept both.

============================================ =================================================
Case                                         Outcome
============================================ =================================================
two ports write the same bytes, address      granted round robin. Both complete, in grant
phases in one cycle                          order, and the later grant's data is kept
write completes, then a read of its bytes    read returns the written bytes
starts on another port
read address phase in the cycle in which a   read returns the written bytes
write's data phase ends, on the write's own
port
read address phase in the cycle in which a   free: old or new bytes, never a mix within
write's data phase ends, or earlier, on      one written transfer
another port
read of a line whose only entries drain      read waits until the drain is complete
write to the bytes of a read that waits for  free: old or new bytes, never a mix within one
the entries of its line                      written transfer. The read does not wait for
                                             the write's entry
write to a line while its entry drains       accepted. A new entry is allocated for it
read of a line whose fill is in progress     read waits for the fill, then hits, unless
                                             ``CTRL.CACHE_INV`` reaches the cache during
                                             the fill (section 7.3)
write to a line whose fill is in progress    accepted. The fill completes, and reads of
                                             the line see the write
two misses to the same line                  one fill. The second read hits after it,
                                             with the exception of the row above
misses to RAM and flash in the same set      both fills proceed. Each takes a different way
region write during traffic                  section 4.4
cache invalidate during a fill               the line of that fill stays invalid
                                             (section 7.3)
============================================ =================================================

5 HyperRAM PHY Port
===================

5.1 Signals
-----------

The HyperRAM PHY converts the 8-bit DDR device bus to a 16-bit single data
rate port. Outputs are launched on ``clk_mem`` and the read path is
sampled on ``rck_ram``.

================= ===== ===== ========= ===========================================
Signal            Width Dir   Clock     Meaning
================= ===== ===== ========= ===========================================
ram_cs_n          1     out   clk_mem   chip select, active low. Idle 1
ram_ck_en         1     out   clk_mem   PHY drives the device clock while 1. Idle 0
ram_dq_out        16    out   clk_mem   command, address or write data beat. Idle 0
ram_dq_oe         1     out   clk_mem   PHY drives DQ with ram_dq_out while 1. Idle 0
ram_rwds_out      2     out   clk_mem   write byte mask, 1 masks the byte. Idle 0
ram_rwds_oe       1     out   clk_mem   PHY drives RWDS with ram_rwds_out while 1. Idle 0
ram_dq_in         16    in    rck_ram   read data beat
ram_rx_valid      1     in    rck_ram   ram_dq_in holds a beat
================= ===== ===== ========= ===========================================

Every output comes straight from a flip-flop and every input goes straight
into one. A beat carries two bytes: bits 7:0 are the byte at the lower
address and bits 15:8 the byte above it. ``ram_rwds_out[0]`` masks bits 7:0.
The idle values hold whenever ``ram_cs_n`` is 1, ``ram_rwds_oe`` is 0 during
the CA and latency cycles, and the data of a masked byte is undefined.

5.2 Transactions
----------------

A transaction starts with ``ram_cs_n`` falling, and ``ram_ck_en`` equals
``not ram_cs_n``. Cycle *n* below is the *n*-th cycle with ``ram_cs_n`` = 0.

=============== ==================== =======================================
Cycles          Read                 Write
=============== ==================== =======================================
0 to 2          CA beats, dq_oe = 1  CA beats, dq_oe = 1
3 to 2+L        latency, dq_oe = 0   latency, dq_oe = 0
3+L to 10+L     8 data beats from    16 data beats, dq_oe = 1, rwds_oe = 1
                the device           (to 18+L)
after           ram_cs_n = 1         ram_cs_n = 1
=============== ==================== =======================================

``L`` is ``RAM_TIMING.LATENCY`` (reset value 12). ``ram_cs_n`` stays high
for at least 2 cycles between transactions. A read transfers one 16-byte
line from a line-aligned address. A write transfers one 32-byte write-buffer
line from a 32-byte aligned address, with every byte that its entry does not
hold masked.

5.3 Command-address format
--------------------------

The 48-bit command-address word CA is sent most significant byte first, one
byte per half beat: beat 0 holds CA[47:40] in bits 7:0 and CA[39:32] in bits
15:8, beat 1 holds CA[31:24] and CA[23:16], and beat 2 holds CA[15:8] and
CA[7:0]. With ``A`` the device byte address and ``W`` = ``A >> 1`` the
16-bit word address:

=========== ================================================
CA bits     Value
=========== ================================================
47          1 for a read, 0 for a write
46          0 (memory space)
45          1 (linear burst)
44:16       W[31:3]
15:3        0
2:0         W[2:0]
=========== ================================================

5.4 Read data and the strobe
----------------------------

The PHY returns the beats of each read in order on ``ram_dq_in``, each marked
by ``ram_rx_valid`` = 1 at the ``rck_ram`` rising edge that samples it. Data
and valid change in the ``rck_ram`` cycle before that edge (6.5 ns after the
previous edge). The integration requirements on the strobe are:

* ``rck_ram`` may toggle only between the first CA beat of a read and 8
  ``clk_mem`` cycles after ``ram_cs_n`` rises at its end, and is otherwise
  held low, so it is quiet whenever the device is deselected;
* after the edge that samples the last beat of a read, the strobe gives at
  least 2 further rising edges with ``ram_rx_valid`` = 0, which write the
  beat into the capture FIFO and update its pointer;
* every beat of a read, and both trailing edges, come within that time.

A beat that arrives while the capture FIFO is full is dropped and sets the
FIFO's overflow flag (section 7.4). The PHY may return no beat for a write.

6 Octal Flash PHY Port
======================

6.1 Signals
-----------

The flash PHY is built like the HyperRAM PHY, without a write mask.

================= ===== ===== =========== =========================================
Signal            Width Dir   Clock       Meaning
================= ===== ===== =========== =========================================
flash_cs_n        1     out   clk_mem     chip select, active low. Idle 1
flash_ck_en       1     out   clk_mem     PHY drives the device clock while 1. Idle 0
flash_dq_out      16    out   clk_mem     command or address beat. Idle 0
flash_dq_oe       1     out   clk_mem     PHY drives DQ with flash_dq_out while 1. Idle 0
flash_dq_in       16    in    rck_flash   read data beat
flash_rx_valid    1     in    rck_flash   flash_dq_in holds a beat
================= ===== ===== =========== =========================================

6.2 Read transaction
--------------------

Only reads are issued, as octal DTR reads (8D-8D-8D). With ``C`` =
``FLASH_TIMING.READ_CMD`` (reset value 0xEE), ``D`` = ``FLASH_TIMING.DUMMY``
(reset value 16) and ``A`` the 32-bit device byte address, which is line
aligned and below 2^26:

=============== ==================================================
Cycles          Content
=============== ==================================================
0               command beat: bits 7:0 = C, bits 15:8 = not C
1               address beat: bits 7:0 = A[31:24], bits 15:8 = A[23:16]
2               address beat: bits 7:0 = A[15:8], bits 15:8 = A[7:0]
3 to 2+D        dummy cycles, flash_dq_oe = 0
3+D to 10+D     8 data beats from the device
after           flash_cs_n = 1
=============== ==================================================

``flash_dq_oe`` is 1 in cycles 0 to 2 only, and ``flash_ck_en`` equals
``not flash_cs_n``. ``flash_cs_n`` stays high for at least 2 cycles between
reads. The strobe rules of section 5.4 apply to ``rck_flash``,
``flash_rx_valid`` and ``flash_cs_n`` alike.

7 APB Port and Registers
========================

7.1 Signals and transfers
-------------------------

The register file is an APB slave on ``pclk``.

=============== ====== ====== =================================================
Signal          Width  Dir    Meaning
=============== ====== ====== =================================================
apb_psel        1      in     select
apb_penable     1      in     access phase
apb_pwrite      1      in     write
apb_paddr       12     in     byte address, bits 1:0 ignored
apb_pwdata      32     in     write data
apb_prdata      32     out    read data, 0 unless in the last access cycle of a read
apb_pready      1      out    ends the access phase
apb_pslverr     1      out    error, valid with apb_pready
=============== ====== ====== =================================================

Every access crosses to ``clk_mem`` and back, so an access phase lasts
between 3 and 8 ``pclk`` cycles, and up to 9 for a transfer whose setup
phase is in the first ``pclk`` cycle after ``rst_apb_n`` rises. An access to an address that is not in the
map below ends with ``apb_pslverr`` = 1 and has no effect, as does any access
while ``clk_mem`` logic is in reset (section 2.3). Writes to read-only fields
are ignored. Fields not listed read 0.

7.2 Register map
----------------

The registers are listed by address.

=================== ================ ======== =======================================
Address             Name             Access   Contents
=================== ================ ======== =======================================
0x000               ID               RO       0x5843_0100
0x004               CTRL             WO       bit 0 CACHE_INV: 1 invalidates every line. Reads 0
0x008               STATUS           RO       write buffer and sequencer state
0x00C               FIFO_FLAGS       RW1C     capture FIFO flags
0x010               RAM_TIMING       RW       bits 4:0 LATENCY, reset 12
0x014               FLASH_TIMING     RW       bits 4:0 DUMMY, reset 16. Bits 15:8 READ_CMD, reset 0xEE
0x018               RAM_FIFO_LEVEL   RW       bits 4:0 AF_LEVEL, reset 9. Bits 12:8 AE_LEVEL, reset 3
0x01C               FLASH_FIFO_LEVEL RW       as RAM_FIFO_LEVEL
0x100 to 0x2FC      REGION           RW       32 regions of four words, section 7.5
=================== ================ ======== =======================================

``RAM_TIMING`` and ``FLASH_TIMING`` are written only while no master
accesses that device and its sequencer is idle (``STATUS.RAM_BUSY`` or
``STATUS.FLASH_BUSY`` = 0). The HyperRAM sequencer takes ``LATENCY`` when its
command beats end.

7.3 STATUS and CTRL
-------------------

STATUS reports the following state. A read samples it in one ``clk_mem``
cycle between the ``pclk`` edge that samples the read's setup phase and
``PREADY``.

======= ================== ===================================================
Bits    Field              Meaning
======= ================== ===================================================
0       WB_EMPTY           1 when the write buffer holds no entry
14:8    WB_USED            entries in use, draining ones included
16      RAM_BUSY           HyperRAM sequencer in a transaction or with work queued
17      FLASH_BUSY         flash sequencer in a transaction or with work queued
======= ================== ===================================================

A write of 1 to ``CTRL.CACHE_INV`` invalidates every cache line of both
devices. Software writes it after it has changed device content behind the
cache, and every read whose address phase follows the write's ``PREADY`` then
returns the device's new content. No status has to be polled, and the write
may be made while either device is filling a line.

The write crosses from ``pclk`` to ``clk_mem`` in the handshake of section
7.1. The register file raises its acknowledge at the 4th or 5th ``clk_mem`` edge
after the ``pclk`` edge at which the request rises, the synchronizer deciding
which (two synchronizer stages and one register, section 4.2 of the design
specification). The request rises
at the edge that samples the setup phase, unless the acknowledge of the
previous access has not yet fallen. The ``clk_mem``
cycle that begins at that edge is called cycle *I* below. The invalidation
takes effect at the edge that ends cycle *I*, and ``PREADY`` follows at
least two ``pclk`` cycles later. The rule is given in the table below for
every case that can meet it. A fill *starts* in the cycle of the miss that
sends the engine to its device, and *sets its line valid* in the cycle in
which it writes the tag.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - line valid before cycle *I*
     - invalid from the end of cycle *I*
   * - fill of either engine that starts in cycle *I* or earlier and has not
       set its line valid before cycle *I*
     - the fill completes and writes its data and tag, but its line stays
       invalid
   * - fill that sets its line valid in cycle *I*
     - the line is invalid from the end of cycle *I*
   * - fill that starts in cycle *I* + 1 or later
     - unaffected, its line becomes valid
   * - lookup that compares its tag in cycle *I* or earlier (address phase
       in cycle *I* - 2 or earlier when the lookup is not delayed)
     - may hit the old line and return the old data
   * - lookup that compares its tag after cycle *I*, which includes every
       read whose address phase is in cycle *I* - 1 or later
     - never hits a line that was valid, or whose fill started, before the
       end of cycle *I*
   * - read waiting for a fill whose line stays invalid
     - looks up again when that fill ends and is then served as any read of
       its line. A miss starts a new fill, and the read returns the content
       that the device holds when that fill reads it
   * - drain invalidation (section 4.5 of the specification) that clears
       valid bits in cycle *I*
     - both take effect. The drain's line is invalid and the drain
       completes
   * - a second write of ``CTRL.CACHE_INV`` during the same fill
     - the fill's line stays invalid, as for one write
   * - ``rst_mem_n`` during the handshake
     - every line is invalid and every fill is abandoned. The APB write ends
       as section 2.3 gives, with ``PSLVERR`` = 1 unless its ``PREADY`` was
       already high
   * - ``rst_apb_n`` during the handshake
     - the invalidation takes place exactly once, as above, or not at all.
       Software that saw no ``PREADY`` writes ``CTRL.CACHE_INV`` again

Reads from other ports that are in flight around the write are ordered
freely against it, within the rows above. Every read whose address phase
follows the write's ``PREADY`` has its address phase after cycle *I*, and so
returns new content. A fill whose line stays invalid still writes its data
into the way that it reserved, and the way is free again once the fill ends.

Posted writes are not affected by the invalidation, and an entry that
drains after software changed the same HyperRAM bytes behind the block
overwrites them. Software that changes HyperRAM content behind the block
waits for ``STATUS.WB_EMPTY`` first.

Each write that lands in a fill adds that fill's time to the wait of every
read that waits for it. Software must leave at least 1 us between the setup phases of two writes
of ``CTRL.CACHE_INV``,
which is longer than a fill of either device at any ``LATENCY`` and
``DUMMY``. Writes that follow more closely can hold such a read, and
with it the write buffer's drains, for as long as they go on.

Release 1.1 lacks the second row. There, a fill that is in progress in cycle
*I* sets its line valid with the data that it fetched, and the write is safe
only while both sequencers are idle. Release 1.2 implements the table above.

7.4 Capture FIFOs
-----------------

Each capture FIFO holds 16 beats. Its fill level is counted in ``clk_mem``
from the synchronized write pointer, so it can lag the PHY by up to four
``clk_mem`` cycles.

======= ================== ====== ============================================
Bits    Field              Access Meaning
======= ================== ====== ============================================
0       RAM_OVERFLOW       RW1C   a beat arrived while the FIFO was full and was dropped
1       RAM_UNDERFLOW      RW1C   a word was taken while the FIFO was empty
2       RAM_ALMOST_FULL    RO     level >= AF_LEVEL
3       RAM_ALMOST_EMPTY   RO     level <= AE_LEVEL
8       FLASH_OVERFLOW     RW1C   as bit 0, for the flash FIFO
9       FLASH_UNDERFLOW    RW1C   as bit 1
10      FLASH_ALMOST_FULL  RO     as bit 2
11      FLASH_ALMOST_EMPTY RO     as bit 3
======= ================== ====== ============================================

A sequencer starts a read only while its FIFO is not almost full. A line fill
takes beats from its FIFO four at a time, and starts a group of four only
while the FIFO is not almost empty. With the reset levels neither threshold
ever limits a correct PHY. ``AE_LEVEL`` must not exceed 3, because a
higher level holds back the last group of a fill for good. An ``AE_LEVEL``
below 3 lets a fill take a beat
from an empty FIFO: the beat is then the last one taken, the pointer does not
move, the underflow flag is set and the line is filled with wrong data. An
``AF_LEVEL`` of 0 stops the sequencer's reads, and the HyperRAM drains go
on. Beats that a PHY returns beyond a
read stay in the FIFO and are taken by the next fill, so a PHY fault is
cleared only by ``rst_mem_n``. Every dropped beat sets the overflow flag. A
beat dropped within a few cycles after an earlier drop can be reported only
at the device's next read, and then sets the flag again even when software
cleared it in between.

7.5 Region registers
--------------------

Region *r* of window *w* of device *d* has four registers at
``0x100 + 0x10 * (16 * d + 8 * w + r)``, where *d* is 0 for the HyperRAM and
1 for the flash, and *w* is 0 for the code window and 1 for the data window.

======== ============ ========== ===========================================
Offset   Name         Bits       Contents
======== ============ ========== ===========================================
0x0      BASE         31:12      first AHB address, 4 KB units
0x4      LIMIT        31:12      last AHB address, 4 KB units, inclusive
0x8      OFFSET       25:12      added to haddr[25:12]
0xC      ENABLE       0          1 enables the region
======== ============ ========== ===========================================

All region registers reset to 0, except those given in section 4.2.

8 Scan Ports
============

The scan ports are used only in shift mode.

=============== ====== ====== ================================================
Signal          Width  Dir    Meaning
=============== ====== ====== ================================================
scan_mode       1      in     1 in shift mode
scan_en         1      in     1 shifts the chains
scan_in         8      in     chain inputs
scan_out        8      out    chain outputs
=============== ====== ====== ================================================

In func mode ``scan_mode`` and ``scan_en`` are held at 0 and ``scan_out`` is
0.
