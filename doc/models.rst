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
  the entry register, B0 to B6, the tags, the data SRAM cycles, the table
  and the hold queue.

Both follow *Clone engine: refcount bank* and nothing else. Counters are small
values that saturate at 2, and a sequential reference counts every update of
each line in arrival order. ``make model`` generates each checker with the
Debian package ``rumur``, compiles it with ``-O2 -mcx16`` and runs the two one
after the other on two threads (``MODEL_THREADS``). A checker that finds an
error, runs past five minutes (``MODEL_TIMEOUT``) or cannot be built fails the
target. The target is not part of CI. Fields of free entries, empty stages and
unused slots are made undefined, so that idle state does not multiply the
state count.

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
Miss entries in table    3       11           Reaches the table limit
Updates per run          6       unbounded
Fill errors per run      1       unbounded
======================== ======= ============ =================================

An update arriving at B1 follows the decision table of *Clone engine:
refcount bank*, section 6, in one step, and a decided hit is written in a
later step in decision order. Held updates re-enter by the eligibility of
section 7.2, ahead of new input, and an input update is taken only while a
hold slot is free. Table entries go through the states and fill steps of
section 8. A victim is read into a write-back buffer when one is free, in
table entry order, and only then is its fill ready. Fills are issued in table
entry order.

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
Order                           Updates of one line are written in arrival
                                order
Table                           Held counts equal the hold queue, and every
                                held update is linked to its line's entry
Flush                           After a flush, memory equals the sequential
                                count of every line
Progress                        From every state the bank can return every
                                update and end every flush (liveness)
=============================== ===============================================

The write-back case of the plan's review is reached: with the buffer full and
unanswered, a second miss evicts another valid line, whose fill stays
VICTIM_WAIT until a buffer is free.

2.3 What it leaves out
----------------------

The message model has no cycle timing, no tags in SRAM and no data SRAM
cycles, which the pipeline model covers. It has one set, so the table limit
of 11 miss entries is reached only in scaled form (3), and the table never
runs out of ACTIVE entries. Write-back errors are left out, because a failed
write-back leaves memory stale by definition and software repairs it
(*Clone engine: ports and registers*, section 8.3). Fill errors are in.

3 Pipeline model
================

3.1 Contents
------------

The pipeline model advances every stage once per cycle. In each cycle the
environment may offer one update to the FIFO, deliver the oldest fill's data
(or an error) when the fill buffer has room, and return the oldest write
response. Memory is read when the fill data returns and written when the
write response returns. Its sizes are listed below.

======================== ======= ============ =================================
Item                     Model   Design
======================== ======= ============ =================================
Lines of the set         3       any
Ways                     2       2
Input FIFO               2       6
Hold queue slots         3       8
Table entries            7       16
Miss entries in table    2       11
Write-back buffers       1       2
Fill data buffers        2       2
Updates per run          5       unbounded
Fill errors per run      1       unbounded
======================== ======= ============ =================================

The model implements the entry register and its choice of the next update
(section 5.1), the four entry rules with their sources (section 5.2), the
tag SRAM read in B0 and the pending tag write that B1 compares against
(section 5.3), the decision table at B1 (section 6), the hold queue with links
and wake bits (section 7), the data SRAM reservations of fill writes, victim
reads, update reads and update writes (section 4.2), the skipped read, the
loop bypass and the write bypass (section 13), and the table transitions at
the end of each cycle (section 8). Nothing else forwards or stalls. A run that
has returned all its updates and drained starts again from reset.

3.2 Checks
----------

The pipeline model checks the properties below.

=============================== ===============================================
Property                        Meaning
=============================== ===============================================
Data                            The B4 operand, from the read, the loop bypass
                                or the write bypass, equals the sequential
                                count of its line
Bypass source                   A loop bypass finds its source in B5, and a
                                write bypass finds its line in B6
Order                           B4 sees the updates of one line in arrival
                                order
Data SRAM                       No cycle has two accesses, every read and write
                                has its reservation, and no read reservation
                                is left unused
Latency                         Every hit is written in B5 five cycles after
                                B0, because no stage can stall, so any
                                conflict shows as a double-booked cycle
Hold queue                      No update is held without a free slot
Table                           One entry per line, held counts equal the hold
                                queue, held updates linked to their line's
                                entry, and a hit or miss always finds a free
                                entry
Resident data                   A resident line with no entry holds its
                                sequential count
Deadlock                        No state with work pending in which every
                                successor is the state itself
Progress                        From every state every update can return
                                (liveness)
=============================== ===============================================

Both deadlock cases of the plan's review, finding 1, are reached. Three lines
of one set miss within one fill round trip, so both ways are in FILL while the
third line waits unlinked in the hold queue. Repeated updates of the same
lines right after reset fill the hold queue and the input FIFO behind it,
while the entry register holds an input update back by the hold space rule.
Both drain.

3.3 What it leaves out
----------------------

The pipeline model has one set, so the pending tag write is never more than
one, and the bound of two pending writes in section 5.3 is not checked. It
has no flush and no write-back errors. With three lines and two miss entries
a miss never waits for the table limit (row 9), and a victim never waits for
a write-back buffer. The message model covers both. A run of six updates
explores 1,392,644 states in 102 s without the liveness property, whose proof
then does not end within five minutes, so the model runs with five updates,
at which both review cases are still reached.

4 Results
=========

The runs of ``make model`` gave the figures below on two threads. The times
are the range of four runs on a shared machine.

=================== ======= ========== ============ ============ ===============
Model               Bits    States     Rules fired  Time         Result
=================== ======= ========== ============ ============ ===============
``bank_messages``   235     477,980    1,403,907    35 to 44 s   No error found
``bank_pipeline``   440     304,446    1,381,298    85 to 114 s  No error found
=================== ======= ========== ============ ============ ===============

The checks were seen to fail on models with one rule broken, each run in
full. The broken rules and the errors found are listed below. The last two
variants pass, which is the basis of two findings of section 6.

=============================================== ===============================
Broken rule                                     Error found
=============================================== ===============================
Fill issued while its victim waits (message     Fill data would overwrite a
model)                                          victim
Line in WB treated as absent (message model)    Held update not linked to its
                                                line's entry
A line with updates in flight chosen as victim  Write to a way that does not
(message model)                                 hold the line
Write response does not wake unlinked held      Liveness violated
updates (message model)
No loop bypass (pipeline model)                 B4 operand differs from the
                                                sequential count
Hold space rule counts one slot too few         Update held without a free
(pipeline model)                                slot
Update read allowed in a cycle claimed by a     Deadlock
fill write or victim read (pipeline model)
B1 compares against the B0 word only (pipeline  Valid way without a tag
model)
Wake bit cleared after it is set in the same    Deadlock
cycle (pipeline model)
No same-line rule for B2 (pipeline model)       None, 307,142 states
No wake when a hold slot is freed (pipeline     None, 304,041 states
model)
=============================================== ===============================

5 Decisions of the model writer
===============================

*Clone engine: refcount bank* leaves the points below open. The models take
the reading given, and the specification holds with it.

- A held update's wake bit that is cleared and set in the same cycle ends
  set. With the opposite order the pipeline model deadlocks: an update of a
  line in WB is held at B1 in the cycle of that line's write response, its
  link is removed and the wake is lost, and nothing else wakes it.
- Entry rule 2 (tag port) keeps the offered update out whenever a tag write
  was pending at the start of the cycle and B0 is busy, also when the update
  in B1 changes that pending write.
- A miss leaves the LRU bit unchanged. Only hits set it.
- Fill data with an error sets its entry to FAILED when it is taken and does
  not stay in the fill buffer.
- A victim entry becomes WB at the end of its read cycle.
- New table entries and hold slots take the lowest free index, and a miss with
  a valid victim allocates the VICTIM entry before the FILL entry.

6 Findings
==========

No rule of *Clone engine: refcount bank* failed. The models showed the
following about the rules.

- Entry rule 3 (same line in B2) never decides alone. The update in B2 that is
  a hit holds cycle ``t + 3`` for its write, so entry rule 4 already keeps
  out an update without a source. Removing rule 3 leaves every check passing.
- Row 1 of the decision table (a re-entered update with an older held update
  of its line still in the queue) is never reached, because the eligibility
  of section 7.2 does not let a younger update re-enter past an older one
  that is not sure to hit. Coverage of the RTL will not reach it either.
- Waking unlinked held updates when a hold slot is freed is never needed in
  the pipeline model. Removing it leaves every check passing.

7 Counterexamples as tests
==========================

Each counterexample of section 4 and each review case became a testbench
case, listed below. Lines 40, 1064, 2088, 3112 and 4136 are all in set 5 of
bank 0 (physical blocks 320, 8512, 16704, 24896 and 33088).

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
                                    arrival. Every update returns.
Fill error with held updates        An error on the fill of a line with two
                                    held updates. Both return saturated, and a
                                    later update fills the line again.
Forwarding distances                Updates of one line at gaps of 0 to 4
                                    cycles, with a miss of another line of the
                                    set among them. Every count is right, and
                                    no line with updates in flight is evicted.
=================================== ===========================================
