===============================
Clone engine: protocol models
===============================

1 Design
========

The refcount bank keeps counters in a write-back cache that is shared by a
pipeline, a hold queue, an in-flight line table and an AXI4 link whose reads
and writes may pass each other. Its rules are checked by two Murphi models in
``model/``, each at the smallest size at which requests collide:

- ``bank_messages.m`` holds the messages. Every pipeline step is one atomic
  action, and the AXI4 side is a network that delays and reorders.
- ``bank_pipeline.m`` holds the pipeline cycle by cycle, with the input FIFO,
  the entry register, B0 to B5, the tags, the data SRAM cycles, the table
  and the hold queue.

Both follow *Clone engine: refcount bank*, apart from the one correction
given in section 6. Counters are small
values that saturate at 2, and a sequential reference counts every update of
each line in arrival order. ``make model`` generates each checker with the
Debian package ``rumur``, compiles it with ``-O2 -mcx16`` and runs the two one
after the other on two threads (``MODEL_THREADS``). A checker that finds an
error, runs past five minutes (``MODEL_TIMEOUT``), cannot be built or leaves no
result line in its log fails the target. The target is not part of CI. Fields
of free entries, empty stages and unused slots are made undefined, so that
idle state does not multiply the state count.

2 Message model
===============

2.1 Contents
------------

The message model is one set of one bank. Its sizes are listed below.

======================== ======= ============ =================================
Item                     Model   Design       Reason for the size
======================== ======= ============ =================================
Lines of the set         4       any          Two victims in flight at once
Ways                     2       2
Write-back buffers       1       2            Full with one victim
Hold queue slots         3       8
Updates between B1, B5   2       5
Table entries            3       16           Reaches the table room limit
Victim order list        2       8            One per way
Updates per run          6       unbounded
Fill errors per run      1       unbounded
======================== ======= ============ =================================

An update arriving at B1 follows the decision table of *Clone engine:
refcount bank*, section 6.2, in one step, and a decided hit is written in a
later step in decision order. Held updates re-enter by the eligibility of
section 7.2, ahead of new input, and an input update is taken only while a
hold slot is free. Table entries take the states FREE, FILL, VICTIM and WB
and the fill steps of section 8. A hit takes no entry, and a way is in use
while a FILL entry names it or a decided hit has not been written. A miss is
held when the free entries are fewer than it needs. A miss held because a
decided hit writes one of the ways of the set is woken at once. A victim is
read into a write-back buffer when one is free, in miss order, and only then
is its fill ready. Fills are issued in table entry order.

The network holds fills and write-backs. Memory serves fills in issue order
and applies writes in issue order, with no order between the two. Fill data
and write responses return in issue order, each after any delay. A fill may
return an error. A write-back buffer holds its line until the write response,
so a stalled write channel and a late response look the same to the bank. A
flush may start whenever the bank is idle, and it writes back every valid way.

2.2 Checks
----------

The message model checks the properties below.

=============================== ===============================================
Property                        Meaning
=============================== ===============================================
Unexpected message              Fill data for an entry that is not ISSUED, or a
                                write response for a line that is not in WB,
                                is an error
One owner                       Each line's latest data is in exactly one of:
                                a way that holds it, a way whose victim read is
                                pending, a write-back buffer, or memory
Owner data                      The owner holds the sequential count
Fill source                     A fill reads memory only while no write-back
                                of its line is outstanding, and returns the
                                sequential count
Victim                          Fill data never reaches a way whose victim has
                                not been read
Hit way                         A hit is written to a way that still holds its
                                line
Order                           Updates of one line are written in arrival
                                order
Table                           Held counts equal the hold queue, every held
                                update is linked to its line's entry, and a
                                miss always finds the entries it needs
Flush                           After a flush, memory equals the sequential
                                count of every line
Progress                        From every state the bank can return every
                                update and end every flush (liveness)
=============================== ===============================================

The write-back case of the plan's review is reached: with the buffer full and
unanswered, a second miss evicts another valid line, whose fill stays
VICTIM_WAIT until a buffer is free. A miss held by the table room rule is
reached as well.

2.3 What it leaves out
----------------------

The message model has no cycle timing, no tags in SRAM and no data SRAM
cycles, which the pipeline model covers. The lookups in B0 with their
correction in B1, row 6 of the decision table, the registered wake events, the
late eligibility and held count registers and the delayed invalidation of a
failed way are all timing, and are only in the pipeline model. A miss blocked
only by decided hits is not reached, since two decided hits fill the modelled
pipeline and no update reaches B1 then. Write-back errors are left out,
because a failed write-back leaves memory stale by definition and software
repairs it (*Clone engine: ports and registers*, section 8.3). Fill errors are
in.

3 Pipeline model
================

3.1 Contents
------------

The pipeline model advances every stage once per cycle. In each cycle the
environment may offer one update to the FIFO, deliver the oldest fill's data
(or an error) when the fill buffer is empty, and return the oldest write
response. Memory is read when the fill data returns and written when the
write response returns. Its sizes are listed below.

======================== ======= ============ =================================
Item                     Model   Design
======================== ======= ============ =================================
Lines of the set         3       any
Ways                     2       2
Input FIFO               2       6
Hold queue slots         3       8
Table entries            3       16
Write-back buffers       1       2
Fill data buffer         1       1
Outstanding fill list    2       8
Victim order list        2       8
Updates per run          4       unbounded
Fill errors per run      1       unbounded
======================== ======= ============ =================================

The model implements the entry register and its choice of the next update
(section 5.1), the four entry rules with their sources (section 5.2), the tag
SRAM read in B0 and the pending tag write that B1 compares against (section
5.3), the B1 values of section 6.1, the decision table (section 6.2), the hold
queue with links, wake bits and the registered entry condition (section 7),
the table without an ACTIVE state and the held count raised one cycle late
(section 8), the victim order list (section 9.2), the data SRAM reservations
of fill writes, victim reads, update reads and update writes (section 4.2),
the delayed invalidation of a failed way (section 12), and the skipped read,
the loop bypass into B4 and the write bypass into B3 (section 13). Nothing
else forwards or stalls. A run that has returned all its updates and drained
starts again from reset.

The B1 values of section 6.1 are taken from the state at the start of the B1
cycle, with the two exceptions the chapter gives: the table room is the count
of free entries at the start of the B0 cycle less the entries taken in that
cycle, and the VICTIM entry made by a miss in the B0 cycle is not found. A
room above two is recorded as two, which no decision can tell apart.

3.2 Checks
----------

The pipeline model checks the properties below.

=============================== ===============================================
Property                        Meaning
=============================== ===============================================
Data                            The B4 operand, from the read, the loop bypass
                                or the write bypass, equals the sequential
                                count of its line
Bypass source                   The loop and write bypasses find their source
                                line in B5
Hit way                         A B5 write goes to a valid way whose tag (or
                                pending tag) is its line
Order                           B4 sees the updates of one line in arrival
                                order
Data SRAM                       No cycle has two accesses, every read and write
                                has its reservation, and no read reservation
                                is left unused
Latency                         Every hit is written in B5 five cycles after
                                B0, because no stage can stall, so any
                                conflict shows as a double-booked cycle
Hold queue                      No update is held without a free slot
Table                           One entry per line, a miss always finds the
                                entries it needs, a held update is linked only
                                to its own line's entry, every held update of
                                a line in FILL is linked to it, and each held
                                count with its pending raise equals the linked
                                updates
Held counts                     No count goes below zero or is raised on a free
                                entry
Resident data                   A resident line with no entry and no write in
                                B5 holds its sequential count
Deadlock                        No state with work pending in which every
                                successor is the state itself
Progress                        From every state every update can return
                                (liveness)
=============================== ===============================================

Both deadlock cases of the plan's review, finding 1, are reached. Three lines
of one set miss within one fill round trip, so both ways are in FILL while the
third line waits unlinked in the hold queue. Repeated updates of the same
lines right after reset fill the hold queue, while the entry register holds
an input update back by the hold space rule. Both drain. The model also
reaches row 4 (failed fill), row 6, row 8 with its wake at once, row 9, an
update in B1 that sees the failed way invalid through the correction, a miss
that keeps its valid bit against the invalidation, a wake event in the cycle
of a hold, and a write response in the cycle of a hold. Each was confirmed by
a run with an assertion placed on it.

3.3 What it leaves out
----------------------

The pipeline model has one set. The pending tag write is never more than one,
so the bound of two in section 5.3 is not checked, and every miss is followed
by row 6, so the table room correction for a miss in the B0 cycle never
decides. An input update of a victim line that finds no entry because its
VICTIM entry is one cycle old is not reached. The model has no flush and no
write-back errors. With three lines a victim never waits for a write-back
buffer, which the message model covers. Held updates are searched from slot 0
instead of from the slot after the last one chosen. The fill stage and fill
address stage of section 9.3 are not modelled, since the environment may
return a fill any number of cycles after it is chosen.

A run of five updates explores 714,947 states and takes 245 s on two
threads, of which about 200 s are the proof of the liveness property, too
close to the five-minute limit. The model therefore runs with four updates.
Both review cases are still reached, but the hold queue is full with one
update held back in the entry register and none behind it in the FIFO.

4 Results
=========

The runs of ``make model`` gave the figures below on two threads. The times
are the range of three runs on a shared machine. A run with a limit of two
seconds was seen to fail the target.

=================== ======= ========== ============ ============ ===============
Model               Bits    States     Rules fired  Time         Result
=================== ======= ========== ============ ============ ===============
``bank_messages``   205     336,831    1,001,739    22 to 28 s   No error found
``bank_pipeline``   378     105,013    488,981      27 to 30 s   No error found
=================== ======= ========== ============ ============ ===============

The checks were seen to fail on models with one rule broken, each run in
full. The broken rules and the errors found are listed below. The variants
that pass are the basis of the findings of section 6.

=============================================== ===============================
Broken rule                                     Error found
=============================================== ===============================
Fill issued while its victim waits (message     Fill data would overwrite a
model)                                          victim
Line in WB treated as absent (message model)    Held update not linked to its
                                                line's entry
Victim choice ignores decided hits (message     Write to a way that does not
model)                                          hold the line
Write response does not wake unlinked held      Liveness violated
updates (message model)
Table room counts one entry more (message       Miss without a free table
model)                                          entry
Row 8 not woken at once (message model)         None, 357,250 states
No loop bypass (pipeline model)                 B4 operand differs from the
                                                sequential count
Write bypass loaded from B4 instead of B5       Read of an undefined operand
(pipeline model)
Hold space rule counts one slot too few         Update held without a free
(pipeline model)                                slot
Update read allowed in a cycle claimed by a     Deadlock
fill write or victim read (pipeline model)
B1 compares against the B0 word only            Valid way without a tag
(pipeline model)
Failed way not corrected in B1 (pipeline        Loop bypass without its source
model)                                          in B5
Invalidation wins over the valid bit of a miss  B5 write to a way that does
(pipeline model)                                not hold the line
Row 8 not woken at once (pipeline model)        Deadlock
Wake bit cleared after it is set in the same    Deadlock
cycle (pipeline model)
No wake when a hold slot is freed (pipeline     Deadlock
model)
Victim choice without the B2 to B5 scan         B5 write to a way that does
(pipeline model)                                not hold the line
Held count raise kept when the write response   Held count raised on a free
frees its entry, as the chapter states          entry
(pipeline model)
No row 6, four table entries (pipeline model)   One table entry per line
No row 6 (pipeline model)                       None, 76,830 states
Table room without the correction for the B0    None, 105,013 states, and
cycle, three and four entries (pipeline model)  104,833 with four entries
Write response does not set the wake bits of    None, 104,846 states
the updates it unlinks (pipeline model)
Victim choice without the scan, and no check    None, 103,467 states
of the B5 way (pipeline model)
No same-line rule for B2 (pipeline model)       None, 106,702 states
Held count raised at once (pipeline model)      None, 101,784 states
=============================================== ===============================

5 Decisions of the model writer
===============================

*Clone engine: refcount bank* leaves the points below open. The models take
the reading given, and the specification holds with it.

- Row 6 applies after a miss that made a FILL entry (row 10) in the previous
  cycle, not after a miss that was only held.
- A miss held by row 8 is woken at once when either way is valid, not named by
  a FILL entry and written by an update in B2 to B5.
- A re-entered update that is held again is linked to its line's entry when
  the B1 lookup finds one and it had no link.
- Entry rule 2 (tag port) keeps the offered update out whenever a tag write
  was pending at the start of the cycle and B0 is busy, also when the update
  in B1 changes that pending write.
- A miss leaves the LRU bit unchanged. Only hits set it.
- Fill data with an error sets its entry to FAILED when it is taken and does
  not enter the fill buffer.
- A victim entry becomes WB at the end of its read cycle.
- New table entries and hold slots take the lowest free index, and a miss with
  a valid victim takes the VICTIM entry before the FILL entry.

6 Findings
==========

One rule of *Clone engine: refcount bank* failed. The held count raise of
section 7.1 can land on a free entry. An update of a line in WB is held at B1
and linked in the cycle of that line's write response, which frees the entry.
The raise registered for it is applied one cycle later to the free entry, and
a miss in that cycle can take the entry, whose count is then one too high and
never returns to zero. The pipeline model finds the raise on a free entry
after 18,381 states. It passes when the raise is dropped as the write
response frees its entry, which is the correction the model uses. Raising
only the counts of FILL entries has the same effect, since the counts of
VICTIM and WB entries are never tested.

The variants that pass show the following about the rules.

- The scan of B2 to B5 in the victim choice is not needed for the data. A
  victim read is reserved no earlier than the cycle after the miss and takes
  the third cycle after that, so every update that was past B1 at the miss has
  written the way before it is read. Without the scan only the model's own
  check that B5 writes a way that still holds its line fails. The model has
  one set and no flush, so the scan should stay until the RTL shows the same.
- Entry rule 3 (same line in B2) still never decides alone, because entry
  rule 4 keeps out the same updates. Removing it leaves every check passing.
- The wake bit set by the unlinking at a write response is not needed,
  because the freed entry is a wake event one cycle later.
- The wake on a freed hold slot is now needed. Without it the pipeline model
  deadlocks, whereas it passed under the earlier rules.
- Row 6 is needed. Without it the update of a victim line right behind its
  miss misses again and takes a second entry for the line, which the model
  shows with four table entries. With three, row 9 holds that update instead.
- The table room correction for a miss in the B0 cycle never decides in one
  set, because row 6 holds every update right behind a miss. A model with two
  sets is needed to show that it is required.
- Row 8 without its wake at once is not reached by the message model (section
  2.3). The pipeline model deadlocks without it.

7 Counterexamples as tests
==========================

Each counterexample and each review case became a testbench case, listed
below. With eight banks, lines 40, 1064, 2088, 3112 and 4136 are all in set
5 of bank 0 (physical blocks 320, 8512, 16704, 24896 and 33088).

=================================== ===========================================
Case                                Sequence and expected outcome
=================================== ===========================================
Three lines of one set in one fill  One update each of lines 40, 1064 and 2088
round trip                          within 64 cycles, then more of each. All
                                    return, and the memory image after a flush
                                    holds every count.
Hold queue full after reset         Ten clones of one 1 MiB image right after
                                    reset. All complete, with counts of 10.
Victim behind a full write-back     Lines 40 and 1064 filled and updated, then
buffer                              2088 and 3112 evict them while bank 0's
                                    write responses are held back, then 4136
                                    misses. No fill of line 4136 is issued
                                    before a write response of bank 0 returns.
Miss on a line under write-back     Line 40 updated and evicted, then updated
                                    again before its write response. Its fill
                                    is issued after that response, and the
                                    count is right after a flush.
Write response in the cycle of a    An update of a line in WB reaches the bank
hold                                while the write response of that line is
                                    swept in one-cycle steps across its
                                    arrival, with a miss of another line of
                                    the set right behind the update. Every
                                    update returns, the held count assertion
                                    stays quiet and the bank ends idle.
Fill error with held updates        An error on the fill of a line with two
                                    held updates. Both return saturated, and a
                                    later update fills the line again.
Forwarding distances                Updates of one line at gaps of 0 to 4
                                    cycles, with a miss of another line of the
                                    set among them. Every count is right, and
                                    no line with updates in flight is evicted.
Two misses in one set back to back  Updates of lines 40 and 1064 on
                                    consecutive cycles while both miss, and of
                                    an evicted line right behind a miss. The
                                    second update is held and returns later
                                    with the right count.
=================================== ===========================================

8 Changes from the earlier rules
================================

The models were brought to the rules of *Clone engine: refcount bank*,
section 15. The changes are listed below.

=============================================== ===============================
Rule change                                     Model change
=============================================== ===============================
Pipeline ends at B5                             B6 register removed, write
                                                bypass loads B3 from B5
No ACTIVE state                                 Hits take no entry, ways in use
                                                from FILL entries and B2 to B5
Table room instead of a miss limit              Row 9 tests free entries, table
                                                of 3 entries in both models
Lookups in B0, corrected in B1                  B1 values of section 6.1,
                                                room and VICTIM exceptions
Row 6                                           Register of the last cycle's
                                                miss (pipeline model)
Failed way made invalid one cycle later         Invalidation register, B1
                                                correction, set wins
Registered wake events, row 8 woken at once     Wake event register, wake at
                                                once in both models
Entry condition one cycle late                  Per-slot register
Buffer and list sizes                           One fill data buffer, victim
                                                order list in both models
Held count raised one cycle late                Raise register, free test adds
                                                it (pipeline model)
Fill address two cycles after the fill stage    None, fill latency is free
=============================================== ===============================
