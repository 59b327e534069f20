==============================================
Clone engine: intake, extent walker, crossbar
==============================================

1 Intake
========

1.1 Queue
---------

A request taken on the request port is held in an input register and then
written into a two-port 64x64 SRAM as two 64-bit words, bits [63:0] first.
The SRAM holds 32 requests. Each request takes two write cycles, so the port
takes at most one request every two cycles. ``clone_req_ready`` is a flop
computed from the next state of the input register and the number of
allocated SRAM slots. It is masked by ``engine_error``, so no request is taken
while the error is set.

The read side reads the low word of the oldest request into a capture
register in the cycle after its read, because the SRAM drives read data for
that one cycle only. The high word is read only when the split register is
empty or the output register is empty, so the split register can always take
it straight from the SRAM output a cycle later. Two registers follow: split
and output. With the walker stopped, the intake holds 34 requests (32 in the
SRAM, one in each register), and it sustains one request every two cycles.

1.2 Split
---------

The split uses two pipeline stages after the capture register. The work of
each stage is listed below.

========== ==================================================================
Stage      Work
========== ==================================================================
Split 1    24-bit sums ``src_lba[23:0] + length`` and ``dst_lba[23:0] +
           length`` with their carries, a carry-free test of each low sum for
           zero
Split 2    Upper bits ``lba[39:24]`` plus the carry, volume check, head, body
           and tail lengths, ``src_lba`` against ``dst_lba`` modulo 4, kind
========== ==================================================================

With ``h = (4 - src_lba[1:0]) mod 4`` the fields of a KIND_SPLIT request are
given below. For every other kind the head, tail and body fields are 0.

=============== ==============================================================
Field           Value
=============== ==============================================================
``head_length`` ``h``
``body_blocks`` ``(length - h) / 4``, rounded down
``tail_length`` ``(length - h) mod 4``
=============== ==============================================================

The kind is chosen in the order KIND_EMPTY (length 0), KIND_ADDRESS,
KIND_COPY_ALL, KIND_SPLIT. KIND_ADDRESS applies when ``lba + length`` exceeds
``2 ** (map_shift + 8)`` for the source or the destination. Because
``map_shift + 8`` is at least 24, the test needs only sum bits 24 to 40 and
whether the low 24 bits of the sum are zero. KIND_COPY_ALL applies when the
two LBAs differ modulo 4 or ``length - h`` is below 4.

The sequence number is a 16-bit counter that is placed on ``out_request`` and
advances with each output transfer, so requests are numbered in the order
taken. ``hold`` masks ``out_valid`` in the cycle it rises. This is the one
interface on which a valid may fall before its transfer, and it is needed
because a flush must stop every request start from that cycle on. ``empty`` is
high when the input register, the SRAM, the capture register and the two
registers hold no request.

2 Extent walker
===============

2.1 Requests and headers
------------------------

The header is driven from the intake's output register, so the request is
held once. ``header_valid`` is ``in_valid`` while the setup register is
empty, and the intake's request is taken with the header transfer, which
starts the request. The header's ``error`` field is ``engine_error`` in the
cycle of the transfer. The request becomes an empty walk when its kind is not
KIND_SPLIT, its body is empty, or ``error`` is set. An empty walk sends one
piece with ``empty`` and ``last_piece`` set. Because ``hold`` may lower
``in_valid``, ``header_valid`` may fall before a transfer, like ``out_valid``
of the intake.

The header transfer loads the setup register with the first body block
``b0 = src_lba[39:2] + (src_lba[1:0] != 0)``, ``body_blocks - 1`` and the
source volume. The walk takes a request from the setup register and forms
the descriptor index ``(src_volume << map_shift) | (b0 >> 6)``, the number of
chunks less one and the bounds of the first and last chunk. These need only
23-bit sums of ``body_blocks - 1`` with ``b0[5:0]`` and ``b0[8:0]``. One
request can be started while another is walked, and the commit unit keeps
the headers in order.

2.2 Walk pipeline
-----------------

The walker sends at most one chunk a cycle into the pipeline below. A chunk
whose descriptor hits takes one W0 cycle, and an eight-line piece takes two W4
cycles.

====== ======================= ===============================================
Stage  Register                Work
====== ======================= ===============================================
W0     Walk position           Read of the tag SRAM and both data SRAMs at
                               ``index[7:0]``, valid bits sampled, tracker
                               alias test
W1     Lookup                  Tag compare against ``index[39:8]``, way
                               select, LRU update, miss detection, chunk
                               bounds and offset
(Q)    Lookup queue, 3 entries Decouples the fixed-latency lookup from the
                               stages that stall
W2     Queue head              Overlap compare. In separate cones the bank
                               residue of the descriptor's line and
                               ``physical[39:6] + 1``
W3     Overlap result          Piece arithmetic, masks, bank of the first line
W4     Piece, then issue       Piece transfer with its commit entry, then up
                               to four line updates a cycle
====== ======================= ===============================================

The walk position is the descriptor index itself and a chunk count. A body
never leaves its volume, so the index advances by one per chunk without a
carry into the volume bits. W0 reads the SRAMs only when the queue is sure to
have room for the slot a cycle later, so W1 never stalls and the SRAM output
is always used in the cycle it is valid. W1 forms the chunk's bounds within
the body from the chunk count. The low bound is ``b0[5:0]`` in the first chunk
and 0 elsewhere, and the high bound is ``last[5:0] + 1`` in the last chunk and
64 elsewhere. The walk registers still hold the slot's request in W1, because
the next request is loaded only once the last slot has passed W1. The
overlap compare in W2 therefore works on 7-bit block numbers within the
chunk.

W4 holds two registers. The piece register offers the piece to the commit
unit, and takes ``piece_entry`` with the transfer. The issue register sends
the line updates of the piece before it. A piece moves into the issue register
in the cycle that the previous piece's last group is accepted, and the piece
register is refilled in the same cycle, so the transfer of one piece
overlaps the updates of the previous one. ``lane_ready`` is a flop in the
crossbar (section 3.2), so it starts no long path in the walker. The issue
register keeps the next line, its index, the low three bits of the first and
last block, and the entry. The masks and, with 8 banks, the banks are formed
from these at the lanes.

2.3 Pieces
----------

W2 gives each chunk one of four results: nothing, a copy piece, a shared
piece, or an empty last piece. A chunk whose descriptor has ``valid`` at 0
gives nothing. A fragmented or malformed descriptor (``count`` 0 or
``first + count`` above 64), or a failed read, gives a copy piece over the
body's blocks in the chunk. Otherwise the piece covers ``start = max(low,
first)`` to ``end = min(high, first + count)`` when ``start < end``. When the
last chunk of a request gives nothing, an empty piece with ``last_piece`` is
sent in its place.

The piece fields are formed as below, with ``delta = start - first``.

============== ===============================================================
Field          Value
============== ===============================================================
``offset``     Blocks from ``b0`` to the piece's first block
``physical``   ``descriptor.physical + delta`` (0 for copy and empty pieces)
``blocks``     ``end - start`` (0 for an empty piece)
``lines``      ``((physical[2:0] + blocks - 1) >> 3) + 1`` for a shared piece,
               else 0
============== ===============================================================

Line update ``i`` of a piece carries line ``physical[39:3] + i``, the entry
taken with the piece transfer and index ``i``. The first line's mask clears
the counters below ``physical[2:0]``, and the last line's mask clears those
above ``(physical + blocks - 1)[2:0]``. Lane ``k`` of a group carries the
``k``-th update of the group, so one group never holds two updates for one
bank.

With 8 banks the bank is ``line[2:0]``. With 6 or 7 banks, W2 computes the
residue of the descriptor's line ``physical[39:3]`` by digit sums (3-bit digits
modulo 7, 2-bit digits modulo 3 joined with the low bit for 6). W3 adds
``(physical[2:0] + delta) >> 3``, which is 0 to 8, modulo ``NUM_BANKS``. The
lanes and later groups add their line offsets modulo ``NUM_BANKS``.

2.4 Descriptor cache
--------------------

The cache holds one descriptor per way in two ways of 256 sets. Set and tag
come from the 40-bit descriptor index. Its storage is listed below.

================ ==================================== =========================
Item             Storage                              Cleared by
================ ==================================== =========================
Tags             One 256x64 SRAM, way 1 in [63:32],   Not cleared
                 way 0 in [31:0], tag ``index[39:8]``
Descriptors      One 256x64 SRAM per way              Not cleared
Valid bits       512 flops                            Reset, ``cmd_invalidate``,
                                                      failed burst
LRU bits         256 flops, the way to replace        Reset, ``cmd_invalidate``
================ ==================================== =========================

A hit marks the other way as the one to replace. Fills do not change the LRU
bits. The valid bits are read once, in W0, and the LRU bits once per beat.
Each SRAM has one port.
Descriptor beats have priority on the data SRAMs and tag installs on the tag
SRAM, so W0 reads only in a cycle that neither uses.

2.5 Misses and prefetch
-----------------------

Descriptors are read in 4-beat bursts of eight (group ``g = index >> 3``,
address ``map_base + 64 * g``). A read tracker keeps up to four bursts in
issue order, each with its group, a current bit and the way taken by each
beat. An entry lives from its read address until its tags are written.

On a miss in W1 the walk position returns to the missed chunk, and the slot
read in the same cycle is dropped. The walker then reads the chunk's group,
unless the tracker already holds it, and waits until that tracker entry has
left. It then looks the chunk up again. A lookup whose set belongs to a group
in the tracker is taken as a miss, because its data may already be new while
its tag is not. After a request's first miss, the prefetch keeps reads issued
for up to four groups ahead of the walk position, and never past the body's
last group. It keeps the prefetch group, its distance from the walk's group
and the number of body groups after it, so no wide compare is needed. A group
is not read while the tracker holds a group with the same low five bits,
because the two would install into the same eight sets. The missed group and
the prefetch group share one set of tracker compares, and the prefetch waits
in the cycle of a miss.

A read is addressed at ``map_base + 64 * g``. The map base is 64-byte aligned,
so ``ar_addr[5:0]`` is 0 and the sum is formed in two registered halves.

2.6 Installs
------------

``r_ready`` is always high. Each beat is written into the data SRAMs in the
cycle after it arrives. Its first descriptor goes to the LRU way of its set
and its second to the other way, so each data SRAM takes one write a cycle.
A valid bit is set only with its tag write. Until then the alias test of
section 2.5 keeps lookups away from the group's sets.

After the last beat of a burst without error, the tag word of each of the
eight sets is read and written back with the new tag in the way that took the
data, two cycles per set. The other way's tag must be kept and the tag SRAM
has no write mask. After each tag write, one cycle is left to a waiting
lookup, so lookups and installs share the tag SRAM during a cold walk.

2.7 Invalidate
--------------

``cmd_invalidate`` clears the valid and LRU bits, the failed read record and
the current bit of every tracker entry in one cycle. Beats of an entry that is
not current are not written, and its tags are not installed. Such an entry
still leaves the tracker only after its last beat, so a chunk waiting for it
then looks up again, misses and reads its group anew. Every lookup that reads
the SRAMs after the command therefore uses a descriptor read after it. A
lookup already past W0 may use the older descriptor.

2.8 Read errors
---------------

A burst with ``r_error`` on any beat installs nothing. Its earlier beats may
have written data under a valid tag, so it clears every valid bit, as an
invalidate does. A chunk waiting for the burst becomes a copy piece. Any
other chunk of the group misses and reads the group again.

2.9 Throughput
--------------

The rates below were measured with the walker testbench, with the commit unit
and the lanes always ready and 64 cycles of read latency.

=============================================== ==============================
Case                                            Cycles
=============================================== ==============================
Aligned chunk, hit, eight lines                 2.00 per chunk (W4)
One-chunk request, hit, eight lines             2.07 per request
Shared piece of one line, hit                   1.00 per piece
Shared piece of four lines, hit                 1.00 per piece
Cold walk with prefetch, aligned chunks         3.67 per chunk, as the tag
                                                SRAM serves eight lookups and
                                                sixteen install cycles per
                                                group
=============================================== ==============================

The intake sustains one request every 2.00 cycles with the walker ready.

3 Lane crossbar
===============

3.1 Update and return paths
---------------------------

A group accepted from the walker is held in the lane entry registers and
routed in the next cycle to the bank-side register of each target bank, which
drives ``bank_valid`` and ``bank_update`` into the bank's input FIFO. The
lanes of a group carry consecutive lines and indices of one piece, so only
lane 0 keeps its line, index and entry. A bank takes lane ``k`` and forms
line ``line + k`` from the kept upper bits or their increment, and index
``index + k``. The mask is one AND-OR per bank, because no two lanes of a
group target one bank. Returns pass two registers, one at each end, from ``bank_ret`` to
``commit_ret``.

3.2 Credits
-----------

Each bank has a credit counter that starts at 6, the depth of its input FIFO.
A counter falls by one for each update accepted for its bank. Each ``credit``
pulse passes two registers, one at each end, and then raises the counter.
``lane_ready`` is a flop. It is set when every bank will have a credit in the
next cycle, either in its counter after this cycle's updates or arriving in
the near register. It does not depend on ``lane_valid``. The earliest reuse
of a credit is listed below, counted in clock edges.

===== =======================================================================
Edge  Event
===== =======================================================================
0     Group accepted into the lane entry registers, credit taken
1     Update in the bank-side register
2     Update written into the bank FIFO
3     Update leaves the FIFO, after the ``credit`` pulse in the cycle before
4     Credit in the near register, ``lane_ready`` set
5     Next group accepted with the same credit
===== =======================================================================

Five credits therefore sustain one update per cycle to one bank, and the sixth
covers one more cycle between the FIFO write and the pop.
