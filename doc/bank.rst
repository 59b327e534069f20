==============================
Clone engine: refcount bank
==============================

1 Design
========

Each refcount bank caches 256 refcount lines in two ways of 128 sets and
applies the line updates of its share of the address space. A line update
carries a line, a mask of its eight counters, and the commit entry and line
index that its return names. The bank adds one to every masked counter below
0xFFFF, leaves a counter at 0xFFFF unchanged, and returns the mask of the
counters it left. Every update of a line is applied in arrival order.

Updates pass an input FIFO, an entry register and the pipeline B0 to B5. The
pipeline never stalls, so an update that hits is written to the data SRAM
exactly five cycles after it is in B0, and returned in the same cycle. An
update that cannot proceed when it reaches B1 is put into the hold queue, and
later re-enters B0 from there. Misses, victims, fills and write-backs are
tracked by the in-flight line table. The data SRAM has one port, and every
update reserves its read and write cycles before it enters B0.

The module is ``refcount_bank``, with the table in ``inflight_table``. Its
parameters are ``NUM_BANKS`` (6, 7 or 8) and ``BANK`` (0 to ``NUM_BANKS - 1``).

2 Ports
=======

The ports are listed below. All are on ``clk_core``, and valid/ready pairs
follow the unit rules of the engine (valid does not depend on ready and holds
until the transfer).

====================== ===== ====== ===========================================
Port                   Dir   Width  Function
====================== ===== ====== ===========================================
``rst``                in    1      Synchronous reset, active high
``test_enable``        in    1      Clock gate test enable
``in_valid``           in    1      Line update into the input FIFO
``in_update``          in    57     Line update (``line_update_t``)
``credit``             out   1      An update left the input FIFO this cycle
``ret_valid``          out   1      Return offered, no ready
``ret``                out   17     Entry, index and saturation mask
``cfg_refcount_base``  in    44     Refcount base, byte address bits [47:4]
``flush_start``        in    1      Start a flush, one cycle, only while idle
``flush_done``         out   1      High from the end of a flush to the next
                                    ``flush_start``, low after reset
``idle``               out   1      Nothing held, in flight or outstanding
``fill_valid``         out   1      Fill read offered
``fill_ready``         in    1      Fill read taken
``fill_addr``          out   44     Fill byte address bits [47:4]
``r_valid``            in    1      Fill data beat of this bank's ID
``r_ready``            out   1      Fill data taken
``r_data``             in    128    Fill data
``r_error``            in    1      Fill data carries an error response
``wb_valid``           out   1      Write-back offered
``wb_ready``           in    1      Write-back taken
``wb_addr``            out   44     Write-back byte address bits [47:4]
``wb_data``            out   128    Write-back data
``b_valid``            in    1      Write response of this bank's ID
``b_error``            in    1      Write response is an error
``wb_error_valid``     out   1      Failed write-back, one cycle
``wb_error_addr``      out   44     Its byte address bits [47:4]
``wb_error_data``      out   128    Its data
====================== ===== ====== ===========================================

``ret_valid`` is high for one cycle per update, in its B5 cycle. ``credit`` is
high in each cycle in which an update leaves the FIFO for B0. ``r_ready``
depends only on the fill buffer, and is low while it is full. ``idle`` is a
register, high while the FIFO, entry register, pipeline, hold queue, table,
pending tag writes, fill path and write-back buffers are all empty.

3 Storage
=========

3.1 Address split
-----------------

The bank stores each line as a key, which leaves out the line bits that the
bank number fixes. These are ``line[2:0]`` with 8 banks and ``line[0]`` with
6 banks, since 6 is even and ``line[0]`` equals ``BANK[0]``. The set is
``key[6:0]`` in every case, so every bank uses all 128 sets. The split
depends on ``NUM_BANKS`` as below.

============= ============ ========================= ======== ====================
``NUM_BANKS`` Set          Tag                       Key bits Line from key
============= ============ ========================= ======== ====================
8             line [9:3]   line [36:10]              34       ``{key, BANK[2:0]}``
7             line [6:0]   line [36:7]               37       ``key``
6             line [7:1]   ``{line[36:8], line[0]}`` 36       ``{key, BANK[0]}``
============= ============ ========================= ======== ====================

The tag SRAM word of a set is ``{way 1 tag, way 0 tag}``, each tag
zero-extended to 32 bits. With 6 banks the tag keeps ``line[0]`` in its bit
0, so the word holds 30-bit tags as with 7 banks and the line is
``{tag[29:1], set, tag[0]}``. That bit is constant in a bank and is not
compared. The data SRAM address is ``{set, way}``. Counter ``i`` of a line is
data bits ``[16i+15:16i]``.

3.2 Sizes
---------

The bank holds the storage below.

============================== ======= ========================================
Item                           Entries Contents
============================== ======= ========================================
Input FIFO                     6       Updates, one credit each
Entry register                 1       The next update offered to B0
Hold queue                     8       Held updates with their order and link
In-flight line table           16      Line, way, state, fill step, held count
Pending tag writes             2       Set and tag word
Write-back buffers             2       Address and data, until the response
Fill stage                     1       Table entry and line key
Fill address stage             1       Address halves, low carry, table entry
Fill data buffer               1       Data, error and table entry
Outstanding fill list          8       Table entries in fill issue order
Victim order list              8       VICTIM entries in miss order
Valid bits                     256     One per way, in flops
LRU bits                       128     One per set, the way to evict next
============================== ======= ========================================

The table holds only lines that wait for a fill or a write-back. A miss takes
a FILL entry, and a VICTIM entry as well when its victim is valid. The VICTIM
entry becomes WB when its data is in a write-back buffer and is freed at the
write response, so at most two entries are in WB. Every FILL entry keeps at
least one held update until its data is written, so the eight hold queue slots
bound the FILL entries at eight, and with them the VICTIM entries and the
outstanding fills. The 16 entries thus keep up to eight misses in flight
whether or not their victims are valid. A miss waits for room only while
VICTIM entries wait for the two write-back buffers, which remain the bound on
victims.

A hit never needs an entry. Its way cannot be evicted while it is in B2 to B5,
because the victim choice of section 9.1 scans those stages, and later updates
of its line find their order through the sources of section 5.2 and the hold
queue. Entries for hits (an ACTIVE state) would need a count in flight per
entry, an allocation at every hit and a second decrement port from B5, whereas
the scan costs three 7-bit set compares in B0, so the bank has no ACTIVE state.
The pending tag writes are bounded by two in section 5.3.

With 6 banks a bank with its table synthesizes to 15,028 cells, 3,831 of them
flops (Yosys alone on the unit, area mapping to the RVT cells at the slow
corner). The table reads, the FIFO and hold queue selects and the data
selects are one-hot AND-OR terms, because binary multiplexers of these widths
map to about twice the cells.

4 Pipeline
==========

4.1 Stages
----------

An update moves one stage each cycle from B0 to B5, and no stage stalls. The
work of each stage is listed below.

======== ======================================================================
Stage    Work
======== ======================================================================
Entry    The next update is chosen (section 5.1) and the entry rules decide
         whether it is in B0 in the next cycle
B0       Tag SRAM read at the line's set, lookup of the set and line
         (section 6.1)
B1       Tag compare, decision (section 6.2)
B2       Data SRAM read at ``{set, way}``, unless the read is skipped
B3       Operand register loaded with the read data or the B5 result
B4       Loop select and 8 x 16-bit saturating increment
B5       Data SRAM write, return
======== ======================================================================

All decisions in a cycle use the state at the start of the cycle, and their
effects hold from the next cycle. The exceptions are the B1 lookups of
section 6.1. An update that is held at B1 leaves the
pipeline and its stage is empty from B2 on. An update of a line whose fill
failed passes B2 to B5 without a read or write and is returned at B5 with its
saturation mask equal to its mask.

4.2 Data SRAM cycles
--------------------

The data SRAM serves one access per cycle. Each access is reserved in
advance, so no cycle is ever claimed twice and nothing waits on the port.

- An update that is in B0 in cycle ``t`` reads in cycle ``t + 2`` (B2),
  unless it skips the read, and writes in cycle ``t + 5`` (B5).
- A fill write, victim read or flush read reserved in cycle ``t`` takes cycle
  ``t + 3``.

In cycle ``t`` the entry logic reserves cycle ``t + 3`` for one of the
following, in this order: a fill write, a victim read, a flush read, the read
of the update that enters B0. It reserves cycle ``t + 6`` for the write of that update,
which is always free. Cycle ``t + 3`` is already taken when the update in B2
is a hit, because that update writes in ``t + 3``. When the update in B1 is
held or returned without an increment, its read and write reservations are
released.

5 Entry
=======

5.1 Choice of the next update
-----------------------------

In every cycle the entry logic loads the entry register with the update to
offer in the next cycle. A held update in the entry register that does not
enter B0 stays there. Otherwise the register takes, in this order:

1. An eligible held update (section 7.2), other than the one leaving the
   entry register. The slots are searched from the one after the slot last
   chosen, so no eligible update waits for more than seven others.
2. The next update of the input FIFO, which is the one after the head when the
   head enters B0, or the arriving update when the FIFO will hold no other.
   None is taken while a flush is in progress.

Held updates thus re-enter ahead of new input. An input update in the entry
register that does not enter B0 stays at the head of the FIFO and may be
replaced by a held update in the next cycle.

5.2 Entry rules
---------------

In cycle ``t`` the update in the entry register is in B0 in cycle ``t + 1``
only if every rule below holds. Its sources are the updates of its line in B0
and B1 in cycle ``t``, counting only re-entered updates when it is itself a
re-entered update. An input update of a line with held updates is always held
at B1, so it is never a source for a held one.

1. Hold space. An input update enters only while the free hold queue slots
   outnumber the input updates in B0 and B1. Re-entered updates keep their
   slots until they pass B1 and need no new one.
2. Tag port. No tag write may be pending at the end of cycle ``t``, apart from
   one that the update in B1 sets up in cycle ``t``. Cycle ``t + 1`` then has
   no B0 read whenever a tag write waits, and the write takes the port.
3. Same line in B3. An update without a source does not enter when an update
   of its line is in B2 in cycle ``t``. That update writes in cycle ``t + 3``,
   in which the new update would read. When the update in B2 is a hit, rule 4
   already keeps the new update out, so this rule adds a stall only behind an
   update that is returned without an increment.
4. Data SRAM. An update without a source needs cycle ``t + 3`` for its read,
   which must be free and not reserved by a fill write or victim read in
   cycle ``t``. An update with a source skips its read.

A stream of updates of one line thus enters one per cycle, since each update
after the first has a source. Updates of different lines enter at most one
every two cycles once the port is busy, because each takes two data SRAM
cycles.

5.3 Tag writes
--------------

A miss at B1 replaces the victim's tag at once through a pending tag write
that holds the set and the new tag word. A miss in a set with a pending write
updates it, so each set has at most one. The tag port performs a pending
write in any cycle with no update in B0. Rule 2 of section 5.2 leaves at most
two writes pending, since after a miss only the update already chosen for B0
can miss next, and the following cycles have no B0 read.

B1 compares its tags against the pending write of its set when there is one,
instead of the word read in B0, so an update read before the write sees the
new tag and the new victim.

6 Decision at B1
================

6.1 Lookup
----------

Everything that depends only on the line or its set is looked up in B0 and
registered, and B1 corrects it for the decision that B1 made in the B0 cycle.
The result is the state at the start of the B1 cycle for every item below
except the table room and the VICTIM entry noted in the table.

=================== ============================================================
Item                Value used in B1
=================== ============================================================
Table entry         The entry of the line, with its state and fill step at the
                    start of the B1 cycle. The VICTIM entry made by a miss in
                    the B0 cycle is not found.
Held updates        The occupied hold queue slots of the line, and for a
                    re-entered update the older ones among them
Valid and LRU bits  The bits of the set. A failed-fill invalidation applied in
                    the B0 cycle is taken into the lookup, and one applied in
                    the B1 cycle is corrected in B1 (section 12).
Ways in use         Ways of the set named by a FILL entry or written by an
                    update in B2 to B5
Tag word            The pending tag write of the set, else the word read in B0
Table room          The free entries at the start of the B0 cycle, less the
                    entries taken by the decision in that cycle
=================== ============================================================

6.2 Rows
--------

The update in B1 is handled by the first row below that applies. "Held"
means put into the hold queue (section 7), linked to the line's table entry
when the line has one.

==== ============================================== ===========================
Row  Condition                                      Action
==== ============================================== ===========================
1    Re-entered, and an older held update of its    Held again
     line is still in the hold queue
2    Input update, and its line has held updates,   Held
     including re-entered updates not yet past B1
3    Re-entered, line in FILL with the data         Hit in the entry's way,
     written                                        held count less one
4    Re-entered, line in FILL with the fill failed  Returned at B5 with every
                                                    masked counter saturated,
                                                    held count less one
5    Line in the table in any other state (FILL     Held
     before its data, VICTIM, WB)
6    A miss in the same set was decided at B1 in    Held, without a link
     the previous cycle
7    Tag hit in a valid way                         Hit
8    Miss with no victim way (section 9.1)          Held, woken at once when
                                                    an update in B2 to B5 is
                                                    the reason
9    Miss whose table room is below the entries     Held
     it needs (two with a valid victim, else one)
10   Other misses                                   FILL entry for the line,
                                                    VICTIM entry for a valid
                                                    victim, pending tag write,
                                                    held
==== ============================================== ===========================

A hit sets the set's LRU bit to the other way. A re-entered update that is hit
or returned frees its hold queue slot. An input update of a line in FILL always
has held updates, so rows 3 and 4 apply only to re-entered updates. Row 6
covers the line whose tag and valid bit the previous miss has just changed,
including its victim. B1 never waits.

7 Hold queue
============

7.1 Slots
---------

Each of the eight slots holds an update, the slots of older held updates of
the same line, a link to the line's table entry (or none), and a wake bit.

A slot is taken when an input update is held at B1, and keeps its place when a
re-entered update is held again. It is freed when its update passes B1, so a
held update counts as held until then. When an update is held, it is linked to
its line's table entry if the line has one. When a miss creates a FILL entry,
every held update of the line is linked to it, and the entry's held count is
set to their number in the next cycle. Any other update that is held and
linked at B1 raises the count of its entry one cycle later, from a register.
Apart from the cycle after the miss, the held count of an entry plus that
pending increment is thus always the number of held updates of its line.

A held update without a link was held by row 6, 8 or 9 of section 6.2, or its
line's write-back ended while it was held. Its wake bit is cleared when it is
held. A wake event is a table entry leaving FILL or being freed, or a hold
queue slot being freed. A wake event sets every wake bit at the end of the
following cycle, so an event in the cycle of a hold sets the bit one cycle
later. When a set and a clear meet in one cycle the set wins. A miss held by
row 8 because an update in B2 to B5 writes one of its ways has its wake bit
set at once, since those updates leave within four cycles and cause no wake
event. The unlinking at the end of a write-back sets the wake bit in the same
cycle.

7.2 Eligibility
---------------

A held update is eligible to re-enter when all of the following hold:

- it waits in its slot, and is not in the entry register, B0 or B1,
- no older held update of its line waits in its slot,
- its link is to a FILL entry whose data was written or whose fill failed at
  the start of the previous cycle, or it has no link and its wake bit is set,
- when an older held update of its line is in the entry register, B0 or B1,
  it is linked to such an entry.

The entry condition is kept per slot in a register one cycle behind the table.
It is never out of date when set, because a linked entry stays WRITTEN or
FAILED until its last held update has passed B1. Held updates of one line
therefore re-enter in arrival order, and after a fill they re-enter one per
cycle. A line in WB keeps its held updates until the write response, after
which they are unlinked and woken. The oldest then
misses and fetches the line again, so a fill never overtakes the write-back of
its line.

8 In-flight line table
======================

Each entry holds a line key, a way, a state and a held count (0 to 8). A line
has at most one entry. The states are listed below.

========== ====================================================================
State      Meaning
========== ====================================================================
FREE       Entry unused
FILL       Missed line whose way is allocated, with its held updates
VICTIM     Evicted line whose data is still in the data SRAM
WB         Evicted line whose data is in a write-back buffer
========== ====================================================================

A FILL entry has one of the fill steps below.

============== ================================================================
Fill step      Meaning
============== ================================================================
VICTIM_WAIT    The victim's data is not yet in a write-back buffer
READY          The fill may be issued
ISSUED         The fill has been chosen for the fill port
WRITTEN        The fill data is in the data SRAM
FAILED         The fill data carried an error
============== ================================================================

The transitions are listed below, all at the end of the cycle of their cause.

=============================================== ===============================
Cause                                           Change
=============================================== ===============================
Miss at B1 (row 10)                             FILL (VICTIM_WAIT or READY),
                                                VICTIM for a valid victim
Victim data in a write-back buffer              VICTIM to WB, its fill READY
Fill chosen for the fill port                   ISSUED
Fill data taken with an error                   FAILED
Fill write done                                 WRITTEN
Held count 0 in WRITTEN                         FREE
Held count 0 in FAILED                          FREE, way made invalid in
                                                the next cycle
Write response of the line                      WB to FREE
=============================================== ===============================

The held count tested for FREE is the count at the end of the cycle, with the
pending increment of section 7.1 added. A FILL entry holds at least one
update at the start of every cycle, and no update in B1 both raises and
lowers a count, so the late increment never changes the cycle in which an
entry is freed. The count of a new FILL entry is neither tested nor changed
in the cycle after its miss, because its fill cannot be written yet.

9 Misses, victims and fills
===========================

9.1 Victim choice
-----------------

A way is evictable when it is valid, no FILL entry names it and no update in
B2 to B5 writes it. The
victim way of a miss is the first invalid way (way 0 first), else the set's
LRU way when evictable, else the other way when evictable. When neither way
qualifies the update is held. A line with updates in B2 to B5 is thus never
chosen. A resident line with held updates can be chosen, and its held updates
then find it in the table and wait for its write-back.

9.2 Victim read
---------------

A VICTIM entry is read into a write-back buffer once one is free. The read
takes a reserved data SRAM cycle (section 4.2), and the entry becomes WB when
the data is in the buffer. The fill of the missed line stays VICTIM_WAIT until
then, so a fill can never overwrite a victim that has not been read. Victims
are read in the order of their misses, which the victim order list keeps.

9.3 Fills
---------

READY fills are chosen one at a time in table entry order. A chosen fill is
registered in the fill stage with its table entry and line key. The address
``cfg_refcount_base + line`` is then summed in two halves. The fill address
stage registers the sum of the low 22 bits with its carry and the sum of the
high 22 bits, and the next cycle adds the carry into the high half and loads
the ``fill_addr`` register, which is offered on ``fill_valid`` until taken.
Each of the three registers moves on when the next one is empty or moves, so
fills are issued one per cycle. Fill data returns in issue order and enters
the fill buffer with the table entry from the outstanding fill list. Data with
an error sets the entry to FAILED. Other data is written to the data SRAM in a
reserved cycle, after which the entry is WRITTEN and its held updates may
re-enter.

10 Write-backs
==============

A write-back buffer is taken when a victim read or flush read is reserved,
and filled with ``cfg_refcount_base + line`` and the line's data. The address
is summed in two halves as for fills (section 9.3) while the read is under
way, and is in the buffer before the data. Buffers are offered on
``wb_valid`` in the order taken. Write responses return in the same order, and
each frees its buffer one cycle after the response and its WB entry at once.
Since every valid line has been updated since its fill, every eviction writes
back.

11 Flush
========

``flush_start`` arrives only while the bank is idle, so the table, the hold
queue and the pipeline are empty. The bank then reads the tag word of each
set in turn, and for each valid way reads the line into a free write-back
buffer and clears the valid bit. No input update enters B0 during the flush,
so the valid bits of the flush set are read through the B0 lookup.
``flush_done`` rises once every set has been visited and every write-back
buffer has its response.

12 Errors
=========

A fill whose data carries an error installs nothing. The FILL entry becomes
FAILED, its held updates re-enter in order and are returned with saturation
masks equal to their masks, and when the last has passed B1 the entry is freed.
The way is made invalid at the end of the next cycle, with the set and way of
that last update, which is then in B2. An
update in B1 in that cycle sees the way invalid through the correction of
section 6.1, and an update in B0 in that cycle through its lookup, so no
update hits the failed way. A miss that installs the way in the same cycle
keeps its valid bit, because setting a valid bit wins over clearing it.

A write-back whose response is an error is dropped from the cache like any
other. In the cycle after the response, ``wb_error_valid`` is high for one
cycle with ``wb_error_addr`` and ``wb_error_data`` of the line.

13 Forwarding
=============

The only bypasses are the three below. Each is decided when the update enters
B0, from its sources (section 5.2).

- Skipped read. An update with a source does not read the data SRAM.
- Loop bypass. When a source is in B0, that update is in B5 when this one is
  in B4, and B4 takes the B5 result. This is the one-cycle same-line loop, a
  two-way select and the saturating increment.
- Write bypass. Otherwise, when a source is in B1, that update is in B5 when
  this one is in B3, and B3 loads the B5 result into the operand register.

An update without a source reads in B2, and B3 loads the SRAM output into the
operand register. The rule of
section 5.2 item 3 makes that read see every earlier write of the line.

14 Checks
=========

The RTL holds the assertions below, checked in simulation.

=============================================== ===============================
Assertion                                       Meaning
=============================================== ===============================
Input FIFO                                      No write to a full FIFO
Hold queue                                      No update held without a free
                                                slot
Data SRAM                                       No cycle reserved twice, and
                                                no access without a
                                                reservation
Table                                           A miss always finds the free
                                                entries it needs
Held counts                                     No count goes below zero or
                                                is raised on a free entry
Lists                                           No overflow of the outstanding
                                                fill list or the victim order
                                                list
Tag writes                                      At most two pending
Bypass sources                                  The loop and write bypasses
                                                find their source line in B5
Failed fills                                    A freed failed fill has its
                                                last update in B2, and at
                                                most one is freed a cycle
=============================================== ===============================

15 Rule changes since the protocol models
=========================================

The protocol models of the bank were first written for an earlier rule set
of this chapter. The rules below changed after that, and the models were then
brought up to them (*Clone engine: protocol models*).

1. The pipeline ends at B5. The write bypass loads the B5 result into the B3
   operand register, and the loop bypass is a two-way select in B4.
2. There is no ACTIVE state. A hit takes no table entry, and a way is in use
   when a FILL entry names it or an update in B2 to B5 writes it.
3. A miss is held when the table room is below the entries it needs (two with
   a valid victim, else one), instead of a limit of 11 entries in FILL, VICTIM
   and WB.
4. The line and set lookups are made in B0 and corrected in B1 (section 6.1).
5. A miss in the same set decided in the previous cycle holds the update
   without a link (row 6 of section 6.2).
6. The way of a failed fill is made invalid one cycle after its entry is
   freed, and a set of a valid bit wins over a clear (section 12).
7. Wake events are registered and set the wake bits one cycle later, and a
   miss held by row 8 because of the pipeline is woken at once (section 7.1).
8. The eligibility of a linked held update uses the entry condition one cycle
   late (section 7.2).
9. The fill data buffer holds one beat, and the outstanding fill list and the
   victim order list hold eight entries each, as bounded by the hold queue.
10. The held count increment of an update held at B1 reaches the table one
    cycle late, and the free test of section 8 adds it. An update held at B1
    in the cycle of its line's write response is not linked and raises no
    count, because the response frees the WB entry at the end of that cycle
    and a miss can take the entry in the next. A new FILL entry takes its
    held count one cycle after its miss. The held count equals the held
    updates of its line only with these delays taken into account.
11. A fill reaches ``fill_addr`` two cycles after the fill stage instead of
    one, through the fill address stage of section 9.3.
