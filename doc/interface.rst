=================================
Clone engine: ports and registers
=================================

1 Overview
==========

``clone_engine`` turns a clone of a logical block range into reference-count
increments. Software writes clone requests to the request port. For each
16 KiB physical block that the source range maps, the engine adds one to the
block's 16-bit counter in refcount memory and appends destination records to a
ring in memory. Parts that cannot be shared leave on the copy port as copy
descriptors. Each request ends with a completion. Memory is reached through
one AXI4 master, and a register port on its own clock sets the engine up.

This document gives what is seen at the ports and registers, fully enough to
verify the block from it. The block is built with ``NUM_BANKS`` at 6, its
default; section 10 gives what changes with 7 or 8 banks.

2 Ports
=======

Every port is registered at the block boundary. Every valid/ready pair has a
skid buffer, so no input reaches more than one register level. The AXI4 write
response channel is the exception: ``axi_bready`` is high outside reset, so a
response passes a plain register. A transfer
takes place on a rising edge of its clock where valid and ready are both high.
A valid, once high, stays high with its data unchanged until the transfer.

2.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below.

============== ===== ====== ===================================================
Port           Dir   Width  Function
============== ===== ====== ===================================================
``clk_core``   in    1      Core clock, 850 MHz
``clk_reg``    in    1      Register port clock, 200 MHz, asynchronous to
                            ``clk_core``
``rst_core_n`` in    1      Core reset, asynchronous, active low; also the
                            ARESETn of the AXI4 link
``rst_reg_n``  in    1      Register port reset, asynchronous, active low
``scan_en``    in    1      Scan shift enable; 0 in functional mode
``scan_in``    in    16     Scan chain inputs (15 on ``clk_core``, bit 15 on
                            ``clk_reg``)
``scan_out``   out   16     Scan chain outputs
============== ===== ====== ===================================================

2.2 Request and completion ports (west, ``clk_core``)
-----------------------------------------------------

The request and completion ports are listed below.

=================== ===== ====== ==============================================
Port                Dir   Width  Function
=================== ===== ====== ==============================================
``clone_req_valid`` in    1      Request offered
``clone_req_ready`` out   1      Request taken
``clone_req_data``  in    128    Clone request (section 4.1)
``clone_cpl_valid`` out   1      Completion offered
``clone_cpl_ready`` in    1      Completion taken
``clone_cpl_data``  out   32     Completion (section 4.5)
=================== ===== ====== ==============================================

The intake takes at most one request every two cycles, and holds 32.

2.3 Copy port (east, ``clk_core``)
----------------------------------

The copy port is listed below.

=============== ===== ====== ==================================================
Port            Dir   Width  Function
=============== ===== ====== ==================================================
``copy_valid``  out   1      Copy descriptor offered
``copy_ready``  in    1      Copy descriptor taken
``copy_data``   out   128    Copy descriptor (section 4.4)
=============== ===== ====== ==================================================

The copy queue holds 32 descriptors and sends one every two cycles on
average. After ``copy_ready`` has been low, two descriptors can leave in
consecutive cycles.

2.4 AXI4 master (north, ``clk_core``)
-------------------------------------

The master has 128-bit data and 48-bit byte addresses. Every burst is INCR
with 16-byte beats, so AxSIZE and AxBURST are not ports and take their
interface defaults, as do the other optional AXI4 signals. Every write beat
has all 16 strobes set.

=============== ===== ====== ==================================================
Port            Dir   Width  Function
=============== ===== ====== ==================================================
``axi_awid``    out   4      Write ID
``axi_awaddr``  out   48     Write address
``axi_awlen``   out   8      Beats less one
``axi_awvalid`` out   1
``axi_awready`` in    1
``axi_wdata``   out   128
``axi_wstrb``   out   16     Always all ones
``axi_wlast``   out   1
``axi_wvalid``  out   1
``axi_wready``  in    1
``axi_bid``     in    4
``axi_bresp``   in    2
``axi_bvalid``  in    1
``axi_bready``  out   1
``axi_arid``    out   4      Read ID
``axi_araddr``  out   48     Read address
``axi_arlen``   out   8      Beats less one
``axi_arvalid`` out   1
``axi_arready`` in    1
``axi_rid``     in    4
``axi_rdata``   in    128
``axi_rresp``   in    2
``axi_rlast``   in    1
``axi_rvalid``  in    1
``axi_rready``  out   1
=============== ===== ====== ==================================================

The engine issues the four kinds of transaction below. No other IDs, lengths
or alignments occur.

================= ======== ======== ======= ===================================
Transaction       Channel  ID       Beats   Address
================= ======== ======== ======= ===================================
Descriptor read   read     8        4       ``map_base + 64 * g`` for a group
                                            ``g`` of eight descriptors
Line fill         read     bank     1       ``refcount_base + 16 * line``
Line write-back   write    bank     1       ``refcount_base + 16 * line``
Record write      write    9        1 to 4  ``ring_base + 16 * (index mod
                                            size)``, never across the ring's end
================= ======== ======== ======= ===================================

At most 32 reads and 32 writes are outstanding. Read data and write responses
may return in any order across IDs and in issue order within an ID. Write
data follows the write addresses in their order and may lead them: a beat is
offered whether or not its burst's address has been taken. OKAY and EXOKAY are
success; SLVERR and DECERR are errors (section 8.3). The engine takes read
data and write responses at any time, though ``axi_rready`` may fall while a
bank's fill buffer is full.

2.5 Register port (west, ``clk_reg``)
-------------------------------------

The register port is listed below.

============== ===== ====== ===================================================
Port           Dir   Width  Function
============== ===== ====== ===================================================
``reg_req``    in    1      Access requested
``reg_write``  in    1      1 for a write, 0 for a read
``reg_addr``   in    6      Register word address (section 5)
``reg_wdata``  in    32     Write data
``reg_ack``    out   1      Access done, high for one cycle
``reg_rdata``  out   32     Read data, valid while ``reg_ack`` is high
============== ===== ====== ===================================================

An access starts when ``reg_req`` rises, or in the cycle after a
``reg_ack`` while ``reg_req`` stays high. ``reg_write``, ``reg_addr`` and
``reg_wdata`` must stay unchanged from the start until the cycle in which
``reg_ack`` is high, which ends the access. ``reg_ack`` is high within seven
``clk_reg`` cycles of the start of the access, unless a reset of either domain
cuts or delays it. Dropping ``reg_req`` before ``reg_ack`` is not allowed,
except by a register port reset.

3 Clocks and resets
===================

3.1 Clocks
----------

``clk_core`` runs at 850 MHz (1.176 ns), and at 880 MHz (1.136 ns) in the
faster revision. ``clk_reg`` runs at 200 MHz (5.0 ns) with no phase relation
to ``clk_core``. The only signals that cross between them are the register
access request and acknowledge, each a four-phase level through a two-flop
synchronizer. Address, write data and read data are held stable by their
sender and sampled only after the synchronized level changes. In scan shift
both clocks run at 100 MHz.

3.2 Resets
----------

Both resets may assert and release at any time, alone or together. Each
passes two flip-flops into its own domain, on both edges. A domain is in reset
from the second rising edge of its clock after its reset pin falls, until the
second or third rising edge after the pin rises. From the first cycle in reset
on, no port of that domain offers or takes a transfer: ``clone_req_ready``,
``clone_cpl_valid`` and ``copy_valid`` are low in the core domain, and
``reg_ack`` in the register domain. The AXI4 valids and readies are the one
exception. They fall as soon as ``rst_core_n`` falls, without waiting for a
clock edge, because the fabric side of the link resets on the same pin.
At power-up the port flip-flops start unknown, so with the reset pin low the
neighbours must take no transfer at the first two rising edges of each clock.

The minimum reset lengths below hold with the domain's clock running
throughout the reset.

============== ============================ ====================================
Reset          Minimum low time             What it clears
============== ============================ ====================================
``rst_core_n`` 5 ``clk_core`` cycles        Every request, line update, cached
                                            line and descriptor, the AXI4 link,
                                            the registers, the sequence number
``rst_reg_n``  4 ``clk_reg`` cycles         The register port's side of the
                                            handshake
============== ============================ ====================================

Five core cycles cover two synchronizer stages, the distributed reset
register and one cycle in which every flip-flop takes its reset value. A
core reset abandons every request and counter update, and every increment that
was still only in the bank caches is lost. Software must flush (section 8.1)
before a core reset to keep completed increments. The sequence number restarts
at 0.

A register port reset alone returns the port to idle: an access in progress is
abandoned and gets no ``reg_ack``. An access requested while the port is still
in reset starts once the port leaves reset. If its request had already reached the core
domain, the access still takes place there. A core reset alone leaves the
register port waiting; an access that it interrupts takes place once the core
leaves reset and then completes, against the registers' reset values. Either
side waits for the other to return to idle before it starts a new access, so a
reset of one side never produces a spurious access.

4 Formats
=========

All fields are unsigned. Bits not named are reserved: the engine writes them as
zero and ignores them on input.

4.1 Clone request
-----------------

The request on ``clone_req_data`` has the layout below.

=========== ======== ==========================================================
Bits        Field    Meaning
=========== ======== ==========================================================
[11:0]      src_vol  Source volume
[23:12]     dst_vol  Destination volume
[63:24]     src_lba  First source LBA (4 KiB logical block)
[103:64]    dst_lba  First destination LBA
[127:104]   length   Length in LBAs, 0 to 16,777,215
=========== ======== ==========================================================

4.2 Extent descriptor
---------------------

A volume's map is an array of 64-bit extent descriptors, one per 1 MiB chunk
(256 LBAs, 64 physical blocks). The descriptor of chunk ``c`` of volume ``v``
lies at ``map_base + ((v << map_shift) | c) * 8``.

=========== ============ ======================================================
Bits        Field        Meaning
=========== ============ ======================================================
[39:0]      physical     Physical block of the chunk's block ``first``
[46:40]     count        Blocks mapped, 1 to 64
[52:47]     first        First block mapped within the chunk, 0 to 63
[53]        fragmented   The chunk is not shared and must be copied
[63]        valid        The chunk is mapped
=========== ============ ======================================================

Blocks ``first`` to ``first + count - 1`` of the chunk map to the physical
blocks ``physical`` to ``physical + count - 1``. Blocks of the chunk outside
that range are unmapped. A descriptor with ``valid`` at 0 maps nothing. A
valid descriptor that is not fragmented but has ``count`` at 0 or
``first + count`` above 64 is malformed and is handled as fragmented.

4.3 Destination record
----------------------

Each destination record is one 16-byte ring entry.

=========== ============ ======================================================
Bits        Field        Meaning
=========== ============ ======================================================
[11:0]      dst_vol      Destination volume
[51:12]     dst_lba      First destination LBA
[91:52]     physical     First physical block
[98:92]     count        Blocks, 1 to 64
[114:99]    seq          Sequence number of the request
=========== ============ ======================================================

The record means: destination LBAs ``dst_lba`` to ``dst_lba + 4 * count - 1``
now share physical blocks ``physical`` to ``physical + count - 1``, whose
counters have been incremented.

4.4 Copy descriptor
-------------------

A copy descriptor has the layout of a clone request (section 4.1): the copy
DMA copies ``length`` LBAs from ``src_lba`` of ``src_vol`` to ``dst_lba`` of
``dst_vol``. Copy descriptors carry no sequence number. They leave in request
order, and within a request in ascending address order, so software matches
them to requests by counting (section 4.5).

4.5 Completion
--------------

The completion on ``clone_cpl_data`` has the layout below.

=========== ============ ======================================================
Bits        Field        Meaning
=========== ============ ======================================================
[15:0]      seq          Sequence number of the request
[19:16]     status       0 OK, 1 MORE, 2 ADDRESS, 3 BUS
[31:20]     copies       Copy descriptors since the last completion of this
                         request
=========== ============ ======================================================

Requests are numbered in the order in which they are taken, from 0 after a
core reset, modulo 65,536, and complete in that order. Each time a request's
copy descriptor count reaches 4,095, a completion with status MORE, ``copies``
at 4,095 and the request's sequence number is sent, and the count restarts.
The last completion of a request has status OK, ADDRESS or BUS and carries
the rest, which may be 0. Every completion is sent after its copy
descriptors have entered the copy queue, which may be before they leave on the
copy port.

5 Registers
===========

The registers are 32 bits wide at word addresses on ``reg_addr``. They lie in
the core domain, and reset with ``rst_core_n``. A read of an address not listed
returns 0, and a write to it is ignored. Writes to read-only fields are
ignored.

============ ===================== ====== ============ ========================
Address      Register              Access Reset        Fields
============ ===================== ====== ============ ========================
0x00         IDENT                 RO     0x434C4E01   Block identifier
0x01         CONFIG                RO     6            [3:0] ``NUM_BANKS``
0x02         COMMAND               WO     0            [0] INVALIDATE,
                                                       [1] FLUSH,
                                                       [2] CLEAR_ERROR; reads 0
0x03         STATUS                RO     0x4          [0] ERROR, [1] FLUSH_BUSY,
                                                       [2] IDLE, [3] WB_ERROR,
                                                       [4] RING_FULL
0x04         MAP_BASE_LO           RW     0            [31:6] map base [31:6]
0x05         MAP_BASE_HI           RW     0            [15:0] map base [47:32]
0x06         MAP_SHIFT             RW     16           [4:0], 16 to 28
0x07         REFCOUNT_BASE_LO      RW     0            [31:4] refcount base [31:4]
0x08         REFCOUNT_BASE_HI      RW     0            [15:0] refcount base
                                                       [47:32]
0x09         RING_BASE_LO          RW     0            [31:6] ring base [31:6]
0x0A         RING_BASE_HI          RW     0            [15:0] ring base [47:32]
0x0B         RING_SIZE             RW     2            [3:0] log2 of the ring's
                                                       entries, 2 to 15
0x0C         RING_PRODUCE          RO     0            [15:0] produce index
0x0D         RING_CONSUME          RW     0            [15:0] consume index
0x0E         WB_ERROR_ADDR_LO      RO     0            [31:4] byte address
                                                       [31:4] of the failed line
0x0F         WB_ERROR_ADDR_HI      RO     0            [15:0] its bits [47:32]
0x10 to 0x13 WB_ERROR_DATA0 to 3   RO     0            The failed line's data,
                                                       bits [31:0] at 0x10 up to
                                                       [127:96] at 0x13
============ ===================== ====== ============ ========================

A write to MAP_SHIFT or RING_SIZE whose field lies outside its range stores the
nearest value in range. Bits above a field are ignored. Low address bits that
are not stored read as 0, so the map and ring bases are 64-byte aligned and
the refcount base 16-byte aligned.

The COMMAND bits act once for each write that sets them, in the order
INVALIDATE, CLEAR_ERROR, FLUSH. STATUS bits:

- ERROR is set by any AXI4 error response and cleared by CLEAR_ERROR.
- FLUSH_BUSY is high from a FLUSH command until the flush has ended.
- IDLE is high when no request is held or in progress, no line update or fill
  is in flight and no AXI4 transaction is outstanding. A request is in
  progress until its final completion has been taken. Copy descriptors waiting
  in the copy queue and lines held in the bank caches do not hold IDLE low.
- WB_ERROR is high from a capture until CLEAR_ERROR. WB_ERROR_ADDR and
  WB_ERROR_DATA keep the captured line until the next capture. The first
  failed write-back after a clear is captured; later ones set only ERROR.
- RING_FULL is high while RING_PRODUCE - RING_CONSUME equals
  ``2 ** RING_SIZE``.

Software must change the base, shift and size registers only while IDLE is
high. Software must write INVALIDATE after it changes MAP_BASE or MAP_SHIFT,
and may change REFCOUNT_BASE only after a flush has ended and before the next
request.

6 Operation
===========

6.1 Request intake and split
----------------------------

A request is taken into a queue of 32, numbered, and split when it leaves the
queue:

- A request of length 0 completes with status OK and no effects, whatever its
  LBAs.
- A request whose source or destination range reaches past its volume, that
  is ``lba + length > 2 ** (map_shift + 8)``, completes with status ADDRESS and
  no effects.
- A request whose ``src_lba`` and ``dst_lba`` differ modulo 4 can share no
  block. It becomes one copy descriptor equal to the request, and completes
  with ``copies`` at 1.
- Otherwise the head (the LBAs before the first 16 KiB boundary of the source
  range) and the tail (those after the last) become copy descriptors, and the
  whole blocks between them form the body. A range that holds no whole block
  is all head, and becomes one copy descriptor.

6.2 Walk
--------

The body is walked one chunk at a time in ascending order. Within each chunk
the body's blocks fall into three kinds, by the chunk's descriptor:

- Unmapped blocks produce nothing. Software must clear the destination's
  entries for them.
- In a fragmented or malformed chunk, the body's blocks in the chunk become
  one copy descriptor.
- Mapped blocks of a shared chunk form a piece, whose counters are
  incremented.

Each counter at 0xFFFF is saturated: it is left unchanged, and its block is
copied instead of shared. A counter below 0xFFFF is incremented, and may
reach 0xFFFF. In each piece, each run of incremented blocks becomes one
destination record, and each run of saturated blocks one copy descriptor.

The copy descriptors of a request leave in address order: the head first, then
those of the body in walk order, then the tail. The request completes once its
last piece has been handled, the write responses of all its records have
returned and its copy descriptors are in the copy queue.

6.3 Counters and the bank caches
--------------------------------

The counter of physical block ``p`` is the 16-bit little-endian word at
``refcount_base + 2 * p``. Eight counters form a line of 16 bytes, and line
``p[39:3]`` belongs to bank ``line mod NUM_BANKS``. Each bank caches 256 lines
in two ways, and writes a line back when it evicts it. A completed request's
increments may be only in the bank caches. They reach memory by eviction or
by a flush (section 8.1). Software must not read or write refcount memory
while the engine holds lines, that is before a flush has ended.

6.4 Destination ring
--------------------

Records are appended to a ring of ``2 ** RING_SIZE`` entries at ``ring_base``.
RING_PRODUCE and RING_CONSUME are free-running 16-bit counts of records, and
record ``i`` lies in entry ``i mod 2 ** RING_SIZE``. The engine writes a record
only while fewer than ``2 ** RING_SIZE`` records are unconsumed, counting
those in flight, and otherwise waits for software to advance RING_CONSUME.
RING_PRODUCE advances past a burst of records once its write response has
returned. Records are written in request order, in bursts of up to four that
never cross the ring's end. A record burst may be sent before the request
that owns it is complete. Software must advance RING_CONSUME as RING_PRODUCE
advances, without waiting for completions, because a request with more
records than the ring holds completes only after some of them are consumed.

7 Throughput
============

The figures below hold with the AXI4 read and write latency at 64
``clk_core`` cycles.

- Within a request, one aligned 1 MiB extent every 4 cycles, while its
  refcount lines are resident and its descriptors hit in the walker cache or
  are prefetched. The workload's figure is ``bench_extent_cycles``.
- A stream of requests of one aligned extent each, about one request every
  8.3 cycles, because each final completion waits for its record's write
  response and the completion queue holds 8.
- Back-to-back updates of one line, one per cycle.
- With every line missing and every victim dirty, about one extent per 50
  cycles with six banks, bound by the two write-back buffers of each bank,
  which hold a line until its write response. The workload's all-miss figure
  (``bench_miss_extent_cycles``) is taken while part of the bank caches hold
  no valid line, so that many fills evict nothing, and is lower.

8 Commands and errors
=====================

8.1 Flush
---------

FLUSH stops the walker from starting new requests; the intake keeps taking
them. Once every request started before the command has completed and every
bank is idle, each bank writes back and invalidates every valid line. When all
write responses have returned, FLUSH_BUSY falls and the walker resumes. A
FLUSH while FLUSH_BUSY is high has no further effect. A flush works in the
error state.

8.2 Invalidate
--------------

Software must write INVALIDATE after it changes any map, and after it
changes MAP_BASE or MAP_SHIFT (section 5), because the walker's cache is keyed
by volume and chunk. The cached
descriptors are dropped at once, and descriptor reads already outstanding are
not installed. Every chunk that the walker looks up after the command uses a
descriptor read from memory after it. A request in progress during the
command may use the old or the new descriptor of each chunk.

8.3 Errors
----------

An error response sets ERROR. While ERROR is high, ``clone_req_ready`` stays
low. Requests that the walker has not started are completed with status BUS and
no effects. The request being walked is finished, and every request that
completes while ERROR is high has status BUS; its effects may be partial. A
request whose head, tail or copy-all descriptor was held back because ERROR
was high also completes with BUS, even when ERROR has been cleared by then.
MORE completions keep their status. The kinds of failure act as follows:

- A failed descriptor read installs nothing. The chunk that waited for it is
  copied (handled as fragmented), and later chunks of the same group are read
  again.
- A failed line fill installs nothing. Each update held for the line returns
  with all its counters saturated, so its blocks are copied.
- A failed write-back captures the line's address and data in WB_ERROR_ADDR
  and WB_ERROR_DATA, unless WB_ERROR is already set. The line leaves the cache.
- A failed record write leaves RING_PRODUCE advancing as for success. The
  request that owns the records completes with status BUS.

CLEAR_ERROR clears ERROR and WB_ERROR, and the intake takes requests again.
To keep completed increments after a failed write-back, software waits for
IDLE, clears the error, reads the captured line, flushes, writes WB_ERROR_DATA
to the captured address, and only then sends new requests. Increments that
requests completed with BUS applied to that line after the failure are not
kept.

9 Requests that meet
====================

The cases in which requests meet on one address or resource have the outcomes
below.

============================= ================================================
Case                          Outcome
============================= ================================================
Two updates of one counter    Both apply. Updates of one counter take effect
(one image cloned twice, or   in issue order: request order, then walk order.
overlapping source ranges)    The update that finds 0xFFFF is saturated.
Updates of one line in a bank Applied in issue order, one per cycle.
More lines of one set than    The extra lines wait until a way is free. No
ways, in one bank             update is lost, and the bank does not stall.
An update of a line under     Held, and applied after the fill in arrival
fill                          order.
An update of a line under     Held until the write response, then the line is
write-back                    filled again from memory.
A line evicted while its      A line is never chosen as victim while an
updates are in flight         update of it is in the pipeline. A resident
                              line with held updates can be chosen, and those
                              updates wait for its write-back and fill it
                              again, so none is lost.
Overlapping requests          Each reads the source map as it stands and
                              writes its own records. Increments of the two
                              may interleave; records and copy descriptors
                              keep request order.
Flush during traffic          Waits for requests started before it; requests
                              taken meanwhile wait for the flush.
Invalidate during traffic     Section 8.2.
Map changed without           Undefined: the old descriptor may be used.
INVALIDATE
Ring full                     Record writes wait; the walk continues until the
                              commit unit's 32 piece entries are full.
An error during traffic       Section 8.3.
============================= ================================================

10 Bank count
=============

``NUM_BANKS`` is 6, 7 or 8. With 8 banks a bank's set is line bits [9:3] and
its tag the 27 bits above. With 7 banks the set is line bits [6:0] and the tag
the 30 bits above. With 6 banks the set is line bits [7:1], because line bit 0
is fixed by the bank, and the tag is line bits [36:8] with line bit 0 below
them, 30 bits. Banks 0 to ``NUM_BANKS - 1`` use AXI4 IDs 0 to
``NUM_BANKS - 1``, and CONFIG reads ``NUM_BANKS``.
