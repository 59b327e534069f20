=====================================================
Clone engine: commit, copy queue, AXI4 and registers
=====================================================

1 Commit unit
=============

The commit unit (``commit_unit``) turns the pieces of each request into
destination records and copy descriptors, in request order, and completes
every request. Request headers enter a queue of 4. Pieces enter 32 entries
that are allocated in a circle, and the number of the entry that the next
piece will take is offered on ``piece_entry``. The line returns of the banks
mark the entries complete, up to ``NUM_BANKS`` in one cycle. The oldest
complete piece is loaded, walked one run per cycle, and freed.

1.1 Entries
-----------

Each entry holds the fields below. The request fields (volumes, LBAs, length,
head and tail lengths, sequence number) stay in the request queue.

============== ====== ======================================================
Field          Bits   Use
============== ====== ======================================================
offset         22     First block, counted from the start of the body
physical       40     Physical block of the first block
blocks         7      Blocks in the piece, 1 to 64
flags          3      Last piece, copy, empty
pending        4      Lines whose return is still missing
base bank      3      Bank that returned line 0
saturation     72     Saturation masks of lines 0 to 8, in the slots below
============== ====== ======================================================

The pending count starts at the piece's line count and drops by the number of
returns for the entry in each cycle, because every line returns exactly once.
A piece is complete when the count is 0. Copy and empty pieces start at 0.

Each saturation slot is written by one bank only, so no slot has more than
one write port. Lines 0 to ``NUM_BANKS - 1`` lie in different banks, and each
bank has one slot per entry for them. Lines ``NUM_BANKS`` to 8 lie in the
banks that follow the base bank. With 6 or 7 banks the banks are split into
the three groups below, so that these lines of one piece always lie in
different groups. Each group has one slot per entry, which takes the mask of
whichever of its banks returns.

========== ================================================
Banks      Group of bank ``b``
========== ================================================
6          ``b mod 3``
7          ``b mod 3``, except bank 6 in group 1
========== ================================================

With 6 or 7 banks a slot is written once per piece and is not cleared. A slot
that no line of the piece reaches still holds the mask of an earlier piece,
and its bits fall past the last block of the piece, where they are ignored.
With 8 banks line 8 lies in the bank of line 0 and shares its slot, because
its counters lie below ``physical[2:0]`` and those of line 0 at or above it.
Every slot is then cleared when its entry is allocated, and the returned
masks are merged into it.

The oldest entry is read through a one-hot select. The masks of a loaded piece
are rotated into line order by the base bank and shifted by
``physical[2:0]``, which gives one saturation bit per block.

1.2 Retire order
----------------

The items of a request leave in the order below, one per cycle.

1. The head copy descriptor, when the kind is split and the head length is
   not 0. For the kind copy-all, the request itself as one copy descriptor.
2. The runs of each piece in walk order. A copy piece is one copy
   descriptor. A shared piece gives one destination record for each run of
   unsaturated blocks and one copy descriptor for each run of saturated
   blocks. An empty piece gives nothing.
3. The tail copy descriptor, when the kind is split and the tail length is
   not 0.
4. The final completion.

The run boundaries of a piece are the positions where the saturation bit
changes, and a 64-bit priority encoder, split into eight groups of eight,
finds the next one each cycle. The LBAs of a run are formed one cycle later:
``src_lba + head_length + 4 * (offset + start)`` and the same for
``dst_lba``. The tail starts at ``lba + length - tail_length``. A record
carries ``physical + start`` and the run length as its count. Copy
descriptors of a run have length ``4 * count``.

A request whose header has ``error`` set was started by the walker in the
error state. It sends no head, tail or copy-all descriptor. Head, tail and
copy-all descriptors are also held back while ``engine_error`` is high as the
request starts in the commit unit. A request with a descriptor held back
completes with status BUS, whatever ``engine_error`` is by then, because its
destination is not a full copy.

1.3 Completions
---------------

Completions are sent in request order through a queue of 8 and an output
register with a skid register. Each time the copy descriptor count of a
request reaches 4,095, a completion with status MORE, ``copies`` at 4,095 and
the request's sequence number is queued, and the count restarts. A completion
is queued only after the copy descriptors before it have been taken by the
copy queue.

A final completion waits, in addition, until every record burst of its
request has its write response. Each burst is tagged with a 4-bit request
number, and the completion leaves when the oldest burst without a response
has a different tag. The status of a final completion is set as it leaves the
queue, by the rules below in this order.

======================================================== ================
Condition                                                Status
======================================================== ================
``engine_error`` high, or a record write of the request  BUS (3)
failed, or the header has ``error`` set, or a head,
tail or copy-all descriptor of the request was held back
Kind is address                                          ADDRESS (2)
Otherwise                                                OK (0)
======================================================== ================

1.4 Record bursts and the ring
------------------------------

Records collect in an 8-entry buffer, and each record takes the next ring
index when it enters. It enters only while the ring has room, that is while
``index - RING_CONSUME`` is below ``2 ** RING_SIZE``, where the index counts
every record written or in flight. A burst closes when it reaches a 64-byte
boundary of the ring, when the request has no more records, or when the walk
has nothing to send because the next piece is not complete or the ring is
full. The record that follows a full burst enters in the cycle in which the
burst closes. Bursts therefore never cross the ring end or a 4 KiB boundary. The
burst address is ``ring_base + 16 * (start mod 2 ** RING_SIZE)`` and its
length is 1 to 4 beats.

Write data is offered for closed bursts only, with ``w_last`` on the last
record. Up to 32 bursts wait for their write responses in order. At one
record per cycle a 4-beat burst closes every 4 cycles and waits about 72
cycles for its response at a write latency of 64 cycles, so about 18 bursts
are open at once.
RING_PRODUCE advances past a burst when its response arrives, whether it
succeeded or failed.

1.5 Throughput
--------------

The walk takes one cycle per run, so a piece with one run, as from an
aligned 1 MiB extent, takes one cycle, and a request adds one cycle each for
its start, its tail and its completion. A record holds its buffer entry from
the walk until its write beat leaves, about seven cycles for the first record
of a burst. With 8 entries and 32 burst slots, a stream of one-run pieces
gives one record per cycle when the AXI4 port takes every transfer at once.
The address of each burst reaches the port while the beats of the previous
burst are still being sent, so the beats of consecutive bursts leave without a
gap.

The rate was measured on the commit unit and the AXI4 master together, with
2,000 one-block pieces of one line each, the AXI4 ready signals always high
and a write response 64 cycles after the last beat. The table below gives the
record beats per cycle over the middle three quarters of the stream.

========== ====================
Banks      Records per cycle
========== ====================
6          1.00
7          1.00
8          1.00
========== ====================

1.6 Storage
-----------

The storage of the unit with 6 banks is listed below. Every queue slot and
saturation slot has its own clock gate, and the oldest slot of every queue is
read through a one-hot select.

=============================== ======= ======== ==========
Storage                         Slots   Bits     Total bits
=============================== ======= ======== ==========
Request queue                   4       151      604
Piece entries                   32      72       2,304
Pending counts and base banks   32      7        224
Bank saturation slots           192     8        1,536
Group saturation slots          96      8        768
Record buffer                   8       116      928
Burst slots                     32      6        192
Completion queue                8       37       296
=============================== ======= ======== ==========

2 Copy queue
============

The copy queue (``copy_queue``) holds 32 copy descriptors in the two-port
64x64 SRAM, two words each. The low word is written in the cycle before the
transfer and the high word with it, so ``in_ready`` is high every second
cycle and no input register is needed. On the read side the two words are read
in consecutive cycles and joined in an output register with a skid register.
A read starts only if the output registers will have room when its data
arrives, because the SRAM data is valid only in the cycle after the read. The
queue sends one descriptor every two cycles on average. After ``copy_ready``
has been low, the output register and the skid register are both full, and two
descriptors leave in consecutive cycles.

3 AXI4 master
=============

3.1 Arbitration and IDs
-----------------------

The AXI4 master (``axi_master``) has one round-robin arbiter for reads and one
for writes. Every valid, ready and data signal at the AXI4 port leaves or
enters through a register, and every valid/ready pair has a skid register
except the write response channel, whose ready is held high outside reset.
The sources and the transactions that they issue are listed below.

=================== ======== ======= ===================== =====================
Source              Channel  ID      Length                Address
=================== ======== ======= ===================== =====================
Bank ``b`` fill     read     ``b``   1 beat                ``fill_addr * 16``
Walker              read     8       4 beats               ``walk_ar_addr``
Bank ``b`` write    write    ``b``   1 beat                ``wb_addr * 16``
Record burst        write    9       ``aw_len + 1`` beats  ``aw_addr``
=================== ======== ======= ===================== =====================

A read is granted only while fewer than 32 reads are outstanding, counted from
the grant to the last beat of its data. A write is granted only while fewer
than 32 writes are outstanding, counted from the grant to its response. A
bank takes part in write arbitration only while its pair register is empty.

3.2 Write data
--------------

Write-back data is taken into one register per pair of banks when the bank is
granted, and a 4:1 select takes it from there. An order queue of 8 holds, for
each granted write, the pair register or the record port that supplies its
data, so write data follows the write addresses in order. A beat is offered
on the port whether or not the address of its burst has been taken there, so
write data may lead its address, as AXI4 allows, and no slave that waits for
``axi_wvalid`` before ``axi_awready`` can stall the link. ``axi_wstrb`` is all
ones.

3.3 Responses
-------------

Read data is routed by ``axi_rid``: ID 8 to the walker and IDs 0 to
``NUM_BANKS - 1`` to the banks, with the data, last and error bits on one
registered bus. Beats of any other ID are taken and dropped. Write responses
are always taken and routed by ``axi_bid``: ID 9 to the commit unit and the
bank IDs to the banks. A response is an error when bit 1 of its RRESP or
BRESP is set, and each cycle with an error response gives one pulse on
``axi_error``.

4 Register crossing
===================

4.1 Handshake
-------------

The register port (``register_port``, ``clk_reg``) and the register file
(``register_file``, ``clk_core``) meet in a four-phase handshake. The request
and the acknowledge each pass a two-flop synchronizer. The write flag,
address and write data are held by the port, and the read data by the file,
and each side samples them only once the synchronized level has changed.

The steps of one access are listed below.

1. The port registers ``reg_req``, and in the same cycle ``reg_write``,
   ``reg_addr`` and ``reg_wdata`` into its holding registers, which follow the
   pins while no access is in progress. In idle, with the registered request
   high, its synchronized acknowledge low and the synchronized reset pin high,
   it raises ``xfer_req``, and the holding registers keep the fields sampled
   with the request.
2. The file sees the synchronized request high with its acknowledge low. It
   performs the access, places the read data in ``xfer_rdata`` and raises
   ``xfer_ack``.
3. The port sees the synchronized acknowledge high. It samples
   ``xfer_rdata``, raises ``reg_ack`` for one cycle with ``reg_rdata`` and
   drops ``xfer_req``.
4. The file sees the synchronized request low and drops ``xfer_ack``.
5. The port waits for the synchronized acknowledge low, and for at least two
   cycles after ``reg_ack``, before it returns to idle.

The two-cycle minimum in step 5 makes the registered request that the port
sees in idle a sample taken after the cycle of ``reg_ack``, so a request held
high across ``reg_ack`` starts the next access and never repeats the last.

4.2 Resets
----------

The behaviour under each reset is given below. Both cases rely on the clock
ratio of the specification (``clk_reg`` at 5.0 ns, ``clk_core`` at 1.176 ns
or 1.136 ns).

================ ============================================================
Reset            Behaviour
================ ============================================================
Register port    The port returns to idle with ``xfer_req`` low and gives no
                 ``reg_ack``. If the file had seen the request, it performs
                 the access once and drops its acknowledge when it sees the
                 request low. The port starts no access from the cycle after
                 the second edge that samples ``rst_reg_n`` low until it
                 leaves reset, nor until it sees the acknowledge low. A
                 request still high then starts once, with its own fields.
Core             The file returns to idle with ``xfer_ack`` low and ignores
                 the request for 15 cycles after the reset. A port still
                 waiting then has its access performed against the reset
                 values and completed. A request that the port dropped just
                 before or during the reset has left the synchronizer by
                 then, so it is not taken as a new access.
================ ============================================================

The 15 cycles cover three ``clk_reg`` cycles, the longest time from an
acknowledge to the port's request falling, at a ratio of up to 5.6
``clk_core`` cycles per ``clk_reg`` cycle. ``xfer_rdata`` is not reset, so an
access completed just before a core reset still returns its read data. An
access cut short by a core reset after the file had performed it can be
performed a second time after the reset.

4.3 Commands
------------

A write to COMMAND gives a one-cycle ``cmd_invalidate`` pulse for INVALIDATE
and clears ERROR and WB_ERROR for CLEAR_ERROR. An error response and a
CLEAR_ERROR in one cycle leave ERROR set. A failed write-back is captured,
lowest bank first, when WB_ERROR is low or is being cleared in that cycle.

FLUSH sets FLUSH_BUSY, which holds the intake. After three cycles, so that
the hold has reached the walker and the idle flags have caught up, the file
waits until the walker, the commit unit and every bank are idle, and then
gives one ``flush_start`` pulse. FLUSH_BUSY falls once every bank has shown
``flush_done`` low and then high again.
