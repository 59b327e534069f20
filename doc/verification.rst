=============================
Clone engine: test plan
=============================

1 Testbench
===========

The top-level testbench ``clone_engine_tb`` drives ``clone_engine`` at its
ports only. It is written from the interface specification and checks every
output against a reference model. It runs under Verilator 5 (``--binary
--timing``) with no DPI, no file access and the design's default parameters.
Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS``, or stops
at its first failure with ``BENCH FAIL`` and the cycle and cause. For
debugging, ``+trace`` prints every transfer and AXI4 transaction, and
``+failures=N`` lets a run continue until its Nth failure.

The bench consists of the files below.

========================== ====================================================
File                       Contents
========================== ====================================================
``tb/clone_engine_tb.sv``  Clocks, resets, port drivers, checks and the runs
``tb/clone_model.sv``      Reference model of the engine
``tb/axi_memory.sv``       AXI4 slave with a sparse byte memory
``tb/bench_pkg.sv``        Memory image, slave controls and transaction logs
========================== ====================================================

1.1 Clocks and resets
---------------------

``clk_core`` runs at the period given by ``+period_ns`` (1.176 ns by
default). ``clk_reg`` runs at 5.0 ns with its first rising edge at 3.813 ns,
so its edges drift against ``clk_core``. Both resets are driven directly at
times chosen at least 20 ps away from either clock's edges.

Transfers on the completion and copy ports are judged only once the core reset
has acted, from the third core edge in reset on (Interface, section 3.2: the
domain is in reset from the second rising edge after its pin falls). Before
that a netlist's registers hold their start state. Gate simulation from random
starts stopped every run at cycle 2 on such a transfer until the bench waited
for it.

1.2 Memory model
----------------

The AXI4 slave holds memory as 16-byte lines in an associative array. Read
data is taken from memory when the address is accepted, and the first beat is
offered 64 ``clk_core`` cycles later. A write reaches memory when its
response is given, 64 cycles after its last data beat, and not at all when
the response is an error. Outside the workload run a random extra latency of
up to 40 cycles is added to each transaction. Read data and write responses
keep issue order within an ID and are chosen at random among the IDs that are
due. In the random-traffic run the beats of different read IDs are
interleaved. ``axi_arready``, ``axi_awready`` and ``axi_wready`` are random
in runs with backpressure, as are gaps in ``axi_rvalid`` and ``axi_bvalid``.
The slave can hold the responses of chosen IDs, stall the write channels, and
answer chosen transactions with SLVERR or DECERR. Write beats that lead their
address are queued and matched to the addresses in order. In one mode
``axi_awready`` is asserted only once the data of that burst has been offered,
as AMBA AXI4 (write transaction dependencies) allows a slave to do. Its valids
and readies are low while ``rst_core_n`` is low, and a core reset drops every
transaction in flight.

1.3 Software model
------------------

Requests are offered with random gaps and completions and copy descriptors
are taken with random ``clone_cpl_ready`` and ``copy_ready``. Register
accesses follow the handshake of the interface specification, section 2.5,
and run back to back at random. In runs with a small ring a background task
reads RING_PRODUCE, checks the ring entries it covers, and advances
RING_CONSUME. Maps are changed only for chunks that no open request uses,
followed by INVALIDATE. Refcount memory is written only after a flush with
no traffic.

2 Reference model
=================

The model takes each request in the order the engine takes it, together with
the registers and the memory image, and produces the completions, copy
descriptors and destination records that the engine must send, in order. It
splits a request as the interface specification, section 6.1 gives, walks the
body chunk by chunk as section 6.2 gives, and applies the increments to its
own copy of refcount memory in request order and walk order, which section 9
makes exact. A counter at 0xFFFF is left unchanged and its block copied.
Copy descriptors are counted per request, and a MORE completion is inserted
at every 4,095.

Where the specification lets a request end in error, the bench tells the model
the outcome: a request taken while ERROR is high completes with BUS and no
effects, and a request that meets an error response completes with BUS. A
failed descriptor read or line fill is handed to the model as the group or
line that failed, and it copies the chunks or blocks concerned. A request in
flight while ERROR rises and is cleared again may complete with OK or BUS. For
such a request the model's copy descriptors may be missing, and the completion
is judged once the copy port has been idle for 8 cycles after it. Status OK
then requires every expected descriptor to have been sent, and the ``copies``
field must count the descriptors sent.

After a core reset the expected state restarts. The sequence number returns to
0, the registers to their reset values, and the expected memory becomes the
memory as it stands, because increments held only in the bank caches are
lost.

3 Checks
========

The checks below apply in every run.

================================ =============================================
Check                            Rule
================================ =============================================
Completions                      Equal to the model's, in order, all 32 bits
Copy descriptors                 Equal to the model's, in order, all 128 bits
Destination records              Equal to the model's, in order, at ring entry
                                 ``index mod 2 ** RING_SIZE``, bursts of 1 to
                                 4 that never cross the ring's end, and never
                                 more unconsumed than the ring holds
Memory image                     After a flush, every line of memory equals
                                 the model's
Ring                             Consumed entries hold their records;
                                 RING_PRODUCE never runs ahead of the write
                                 responses and equals them when idle
AXI4 transactions                IDs, lengths and addresses of the four kinds
                                 in the interface specification, section 2.4;
                                 at most 32 reads and 32 writes outstanding;
                                 all strobes set; ``axi_wlast`` on the last
                                 beat; write beats in the order of their
                                 addresses
Valid and ready                  Every valid holds with its data until the
                                 transfer
Reset windows                    No port transfers while its domain is in
                                 reset; AXI4 valids and readies low while
                                 ``rst_core_n`` is low and 1 ps after it falls
Output timing                    Each output changes only at a rising edge of
                                 its own clock; AXI4 valids and readies may
                                 also fall with ``rst_core_n``
Register port                    ``reg_ack`` only for an access in progress,
                                 for one cycle; read data as the registers
                                 section gives
Watchdog                         A failure when no transfer happens for 20,000
                                 cycles while outputs are expected, when a
                                 register access waits 400 ``clk_reg`` cycles,
                                 or when a flush or IDLE never arrives
================================ =============================================

4 Runs
======

Each run, its checks, and the specification section and design review
finding that it covers are listed below. Sections are those of the interface
specification.

=================== ============================================ ========= =========
Run                 Content                                      Section   Finding
=================== ============================================ ========= =========
``workload``        Two passes over up to 256 aligned extents    7         5, 10
                    whose lines stay resident, then 256 updates
                    of one line twice, then 256 extents that all
                    miss; flush and memory compare. The second
                    passes issue no descriptor read and stay
                    within 4.0 cycles an extent and 1.05 a line
                    update. Prints the figures of section 5
``random``          Register reset values, fields, clamps and    4, 5, 6,  4
                    unlisted addresses; then three phases of     8.1, 8.2
                    random requests (aligned, unaligned, modulo
                    4 mismatch, length 0, past the volume,
                    small, near the volume's end) over
                    fragmented,
                    invalid, malformed, partial and saturated
                    extents, with map changes, INVALIDATE and
                    FLUSH in traffic, backpressure, rings of 16
                    and 4 entries, MAP_SHIFT 16 and 28, bases
                    with bits in every stored field; the ring
                    filled with the consumer stopped (RING_FULL,
                    RING_PRODUCE); each phase ends in a flush
                    and memory compare
``reset_core``      Core reset alone, 5 ``clk_core`` cycles, at  3.2       4
                    each of 24 ``clk_core`` offsets from the
                    start of a register access, at a random
                    phase, with random traffic completed before
                    and more in flight; a request and a register
                    read are offered in the first cycle after
                    the release and checked
``reset_reg``       Register port reset alone, 4 ``clk_reg``     3.2, 2.5  4
                    cycles, at each of 8 ``clk_reg`` offsets,
                    with core traffic running on; a read of
                    STATUS requested in the reset and cut by it
                    one cycle later, after which the lines show
                    a write of MAP_BASE_LO with ``reg_req`` low,
                    then a write of MAP_BASE_LO cut the same
                    way, and MAP_BASE_LO must keep its value
                    both times; a write
                    requested at each of six edges in the reset
                    and held through it, which must start
                    exactly once afterwards; a write abandoned
                    by the reset in the cycle in which it
                    starts, with the lines turning to a write
                    of MAP_BASE_HI, which must keep its value
``reset_both``      Both resets falling together, each at its    3.2       4
                    own minimum, at 24 ``clk_core`` offsets;
                    then a write of RING_SIZE held by a core
                    reset and abandoned by a register port
                    reset, whose lines turn to a write of
                    MAP_SHIFT with the pin, with the core pin
                    rising 2.5 to 14.5 ns before the register
                    pin falls; MAP_SHIFT must keep its reset
                    value, and RING_SIZE takes the abandoned
                    write or none
``set_conflict``    Six rounds of three or five lines of one     6.3, 9    1
                    set in every bank within one request, with
                    fresh partial masks and counters near
                    0xFFFF, so that saturation shows the update
                    order; two requests without backpressure,
                    then three back to back with it; two sets of
                    one bank interleaved; five lines of one set
                    updated again every 30 chunks; three groups
                    of lines that share every set of every bank,
                    in four steps and two orders, each set in
                    both orders, with the exact fills and
                    write-backs that LRU gives; the blocks 320,
                    8512 and 16704 in bank 0 with 8 banks
``repeat_clone``    Twelve clones of one aligned extent and      9         1
                    twelve of an unaligned one right after
                    reset, three times
``more``            One request of exactly 4,095 copy            4.5       2
                    descriptors, and one of 4,169; 128 pieces
                    of eight or nine lines over counters that
                    are 40% saturated, with the first line's
                    bank moving so that every bank serves lines
                    6 to 8
``errors``          Two write-back errors in a flush, the        8.3, 8.1  3
                    captured line, a flush in the error state,
                    CLEAR_ERROR, flush and repair; in each bank
                    two dirty lines of one set whose responses
                    arrive in consecutive cycles, the second
                    failing, with WB_ERROR_ADDR and
                    WB_ERROR_DATA checked; a failed descriptor
                    read, line fill and record write; requests
                    refused while ERROR is high; a descriptor
                    cached in way 1 of walker set 47 before a
                    failed read of another group must be read
                    again after a third group installs in way
                    0 of that set; a copy-all request and split
                    ones with a head and a tail, a head alone
                    and a tail alone, each started in the
                    commit unit while ERROR is high and
                    completing after CLEAR_ERROR, which must
                    complete with BUS; last, a core reset,
                    after which every register must read its
                    reset value (section 5), with the
                    captured line, RING_PRODUCE and each
                    read-write register holding other values
                    before it
``invalidate``      A descriptor read held in the slave while    8.2
                    the map changes and INVALIDATE is written,
                    for a demand read, a prefetch and a cached
                    descriptor; the chunk is then cloned; old
                    descriptors in the other way of all 256
                    walker sets stay dropped after INVALIDATE
``writeback_stall`` Five lines per set in every bank, so that a  6.3, 9,
                    third eviction waits for a write-back buffer 2.4
                    while the write channels stall, then
                    refilled; memory compare; after a flush the
                    read address channel is stalled while every
                    bank asks for fills, and every bank must be
                    served within the first ten; eight misses
                    with dirty victims in every bank while its
                    fills and write responses are held, then two
                    more lines of the last set, the second of
                    which must wait for a way, with fast
                    write-backs and slow fills after the
                    release; two updates of one line held
                    behind a fill that waits for a write-back
                    buffer, after the hold queue search has
                    passed the older one, over counters at
                    0xFFFE; in every bank, two updates of a
                    line held in slots 1 and 0 behind its
                    write-back, after which the older misses
                    and the younger must follow it into the
                    new FILL entry; memory compare after each;
                    records and write-backs of five lines per
                    set in every bank with ``axi_awready``
                    waiting for the write data of its burst,
                    without and with backpressure
=================== ============================================ ========= =========

5 Measurements
==============

The workload run measures throughput from the cycles of the record beats on
the AXI4 write channel, over the middle three quarters of a pass, with no
backpressure and a fixed latency of 64 cycles. Each chunk of these passes
gives exactly one record, so the figure is cycles per chunk in steady state.
The figures are printed with two decimals.

=============================== ==============================================
Figure                          Pass
=============================== ==============================================
``extent_cycles``               Second pass over aligned 1 MiB extents whose
                                lines fit the bank caches and whose
                                descriptors are cached
``line_update_cycles``          Second pass over 256 chunks that each map one
                                block of the same line
``miss_extent_cycles``          One pass over 256 extents whose descriptors
                                and lines are not cached
=============================== ==============================================

5.1 Measurement runs
--------------------

Two more runs are selected by ``+test=NAME`` and are not part of sign-off.
``make bench-figures`` runs both with the binary that ``make bench`` builds, at
a ``clk_core`` period of 1.176 ns, and fails when a run fails or prints no
figure. Both run with six banks, no backpressure and a fixed latency of 64
cycles, and take the figure over the middle three quarters of the measured
pass. The figures below were measured on the RTL of commit 125ef01.

======================== =============================== ======== ==============================================
Run                      Figure                          Measured Conditions
======================== =============================== ======== ==============================================
``miss_dirty``           ``miss_dirty_cycles``           49.57    One request of 256 aligned 1 MiB extents over
                                                                  fresh lines and uncached descriptors, timed by
                                                                  the record beats. A first request over 192
                                                                  extents of consecutive lines leaves both ways
                                                                  of every set dirty, and the run checks that
                                                                  each of the 2,048 fills evicts a dirty line
``single_extent_stream`` ``single_extent_stream_cycles`` 8.28     512 requests of one aligned extent each, back
                                                                  to back, over 64 extents whose lines and
                                                                  descriptors a first request has cached, timed
                                                                  by the final completions
======================== =============================== ======== ==============================================

The stream rate is bounded by the completion queue of 8, because every final
completion waits for the write response of its record. Its completions leave
in groups of eight, about 66 cycles apart.

6 Limits of the bench
=====================

The bench does not check the moment at which a completion leaves relative to
its copy descriptors, because the copy queue may hold them. The IDLE,
FLUSH_BUSY and RING_FULL bits are used to sequence the runs but are not
checked cycle by cycle. A request in flight during an error response is
avoided except where the specification fixes its outcome, and maps are never
changed under a request that uses them. Scan is held in functional mode.
The workload run picks its resident extents with the set taken as
``line[6:0]`` for every bank count, so with six banks (set ``line[7:1]``) its
lines are not placed to avoid set conflicts; its figures were unchanged by the
new split.

The phase of ``errors`` that clears ERROR under a request depends on timing.
The clear must land after that request has started in the commit unit and
before its completion leaves, and on a correct design the phase fails when
it misses that window. A second register access with the same fields leaves
no trace in the registers, so the register port's start after a reset is
checked by the count of ``reg_ack`` and by writes that must not take place.
The slave mode in which ``axi_awready`` waits for write data is used in one
phase of ``writeback_stall`` only.

6.1 Surviving mutants
---------------------

In run E, sign-off's mutants check caught 26 of 30 mutants and 16 of 20 in
control logic. Each survivor was then reproduced by hand in a copy of the RTL
and run against the bench, and each is settled as listed below.

========== ============================================ ==============================================
Mutant     Change                                       Outcome
========== ============================================ ==============================================
1          Intake ``empty`` without ``~low_pending``    Proved equivalent (section 6.2)
6          Way 1 valid bit of walker set 47 set by      Caught by ``errors``, which finds a cached
           every install into that set                  descriptor used after a failed read
27         Bank 3 frees entry 0 at held count 0         Proved equivalent with the tag SRAM modelled
           without testing FILL and WRITTEN             (section 6.2). A FILL entry reaches count 0
                                                        only in WRITTEN or FAILED
30         Bank 2 leaves slot 3 out of the same-line    Caught by ``writeback_stall``, where an update
           mask in the cycle after a held update of     of a retried miss whose fill fails is applied
           the same line                                instead of coming back saturated
92         Bank 0 picks entry 3 for a fill without      Proved equivalent with the tag SRAM modelled
           testing FILL                                 (section 6.2). Step READY occurs only in
                                                        FILL
94         Register port ``start`` inverted as the      Caught by ``reset_both``, where MAP_SHIFT
           load condition of ``xfer_addr``              takes the abandoned write's data
95         Bank 5 keeps the old link of slot 0 when a   Caught by ``writeback_stall``, where the bank
           re-entered miss links its line's updates     never returns to IDLE
108        Bank 3 takes the B1 LRU bit as 1 behind a    Proved equivalent (section 6.2)
           hit in the same set
========== ============================================ ==============================================

Mutant 30 takes effect only in the cycle after a newly held update of the
same line, and there bit 3 of the mask comes from the held slot alone. When
slot 3 holds an update that missed with no way to evict, the new entry's held
count then ends one short. That is masked while the entry's last held update
passes as a tag hit, and shows when the fill fails, since that update then
misses and is filled and applied. The phase ``retried_miss_count`` of
``writeback_stall`` builds that case in every bank. With fills held, lines A
and B miss in one set, a second update of A is held, and line D misses with
no way free, so it waits unlinked in slot 3. Once A's entry is freed, D misses
again, and bursts of four updates of D are sent from 6 cycles before to 5
cycles after the fills are released, 36 rounds in all. D's fill fails, so
every update of D must come back saturated. Only a few of the rounds meet the
one cycle that the mutant needs, so the kill depends on the bench's timing,
and the mutants check must be run again after any change ahead of this phase.

Sign-off's mutants check with the runs of section 4, on the RTL of commit
125ef01 and the testbench of commit b9620d5, catches 28 of 30 mutants and 18
of 20 in control logic, with mutants 19 and 20 set aside by sign-off's RAM
rule. The survivors are mutants 1, 27, 92 and 107, which sign-off counts as
survivors whatever the proofs below give. Mutant 107 of that draw is the
change that run E's draw numbered 108 (``!b2.way`` stuck at 1 in bank 3's
``b1_lru``), and the proofs keep run E's numbers. The intake, the refcount
bank and the in-flight table are unchanged since commit 9e585bb, on which the
proofs were run.

6.2 Proofs of equivalence
-------------------------

The proofs are in ``tb/proofs``. ``make mutant-proofs`` runs those of mutants
1 and 108, and ``make table-proofs`` those of mutants 27 and 92. Two methods
are used. For mutants 1, 27 and 92, a checker bound into the unit forms the
mutated expression beside the original one and asserts that the two are equal
in every state reachable from reset, so the mutant's flops and outputs follow
the original's in every cycle. SymbiYosys proves this with ``abc pdr`` for
mutant 1 and with k-induction (smtbmc with yices) for mutants 27 and 92. For
mutant 108, Yosys pairs the flops of an original and a mutated copy of the
bank by name and proves every pair and every output equal from equal flops
(``equiv_simple`` and ``equiv_induct``). The signals that the mutant changes
only while no miss allocates are left unpaired (``tb/proofs/lru_way.blacklist``).

In both methods the flops behind clock gates become flops with an enable of
ENA or SE (``tb/proofs/ungate.py``), and ``test_enable`` is held at 0, as in
functional mode. SRAM read data is a free input, shared by both copies in the
second method, whose SRAM pins are compared, and the proofs of mutants 27 and
92 model the tag SRAM as described below. The RTL's own simulation checks are
left out. The intake has free inputs. The refcount bank has free inputs
except for the rules of its interface, which are assumed: an update only
against a credit, a fill beat or write response only while one is
outstanding, ``flush_start`` only while the bank is idle, and no update from
``flush_start`` until ``flush_done`` rises. The last rule holds because the
register file holds the intake for a flush and starts it only with the commit
unit idle (Clone engine: commit, copy queue, AXI4 and registers, section 4.3).
The bank's idle flag alone does not exclude an update in the cycle of
``flush_start``, which would reach B0 during the flush.

Mutants 27 and 92 are equivalent only through facts of the whole bank. Entry
0 is never a VICTIM entry, and a FILL entry short of WRITTEN or FAILED holds
at least one update, which needs the held counts to match the linked hold
queue slots. Step READY occurs only in FILL, which needs every victim read
and write response to name a VICTIM or WB entry, and that in turn needs the
victim order list and the outstanding fill list never to overflow. Those
bounds rest on the held counts too, and the held counts on every table key
being unique. A victim takes its key from the tag SRAM, so with free read
data a VICTIM entry can take a FILL entry's key, and an update then links to
both.

The tag SRAM is therefore modelled (``tb/proofs/tag_sram.sv``). One set, the
watched set, is a free constant. The model keeps that set's word, which has no
initial value and is not changed by reset, and returns it in the cycle after
a read of the set. A read of any other set returns free data, which is
assumed never to give a miss a victim whose line is in the table. For the
watched set the same rule is asserted. This is sound because every trace of
the bank with its real tag SRAM is a trace of the model, for any watched set,
up to the first cycle in which the rule fails. That cycle has one miss in one
set, and with that set watched the rule is asserted there. The proof covers
every watched set, so the rule never fails in the bank, and then the bank's
traces are traces of the model and every assertion proved holds. The data
SRAM feeds only returns and write-back data and stays a free input.

The bank's invariants are in ``tb/proofs/table_facts.sv``, in the 17 groups
below, and the watched-set rule is in the group TAGS. The checks of a group
are split into 16 parts by the entry, hold queue slot, list place or fill
token they concern. The key pair of entries e and f is in part (e + f) mod 16
of KEYS, which spreads the 120 pairs evenly. Every run takes all groups as
they held in the previous cycle and proves one part, or one whole group for
ROOM, SLOTS, FLUSH and WRITEBACK, by k-induction over one step (smtbmc with
yices). The check that no two entries match the line in B1 is proved in the
same way, in one run for each pair of entries. Three derived facts are proved
from the groups of the same cycle, in one run for each entry. The B1 table
match holds exactly the used entries of the B1 line, unless the previous miss
took a victim in the same set, and a miss allocates a line that no used entry
holds. Every other run takes the pair checks and the derived facts as they
held in the previous cycle. The mutant's checker is proved in a last run
from the groups, so the invariant runs carry no mutant assertion.

Four checks are proved in smaller pieces, since each stopped at 300 s as one
run. TAGS part 0 is proved in five watch runs, one for each of the four checks
that concern the watched set as a whole and one for the tags of entry 0. The
watched-set rule is first proved entry by entry (victim runs, no used entry
holds the victim's key), and the rule itself then follows in the same cycle.
COUNTS parts 0, 1 and 3 compare sums over the 16 entries with sums over the
hold queue slots or the VICTIM entries. They are taken as running sums over
the entries below k, in 16 tally runs, and run k proves the sums at k + 1 from
those at k and the checks of entry k in the same cycle. The sums at k = 16
are the counts, which the COUNTS runs then take from the same cycle. The
paired fills (a FILL entry that waits for its victim is the partner of a
VICTIM entry) are proved in 16 runs, one for each FILL entry. Facts of the
same cycle are always taken from a step before their own, in this order: the
groups less TAGS and COUNTS with the paired fills, the watched-set rule by
entry, the watched-set rule, the running sums in the order of k, COUNTS parts
0, 1 and 3, and the derived facts. By induction on the cycle, and within the
cycle on that order, all checks hold in every cycle once every run has
passed. A proof thus has 401 runs and passes only if all of them pass within
``PROOF_TIME`` (1,800 s by default).

The outcomes of the runs of ``make -k table-proofs`` with ``PROOF_TIME`` at
300 s, on the RTL of commit 9e585bb, are listed below with the shortest and
the longest time of the proved runs of each group. Both banks were run in
full, and all 401 runs of each passed, in 69 min on three cores. The four
checks that stopped at 300 s as whole runs (TAGS part 0 and COUNTS parts 0, 1
and 3) are proved in the smaller runs described above.

=========== ================================================ ==================== ====================
Group       Invariants                                       Bank 0               Bank 3
=========== ================================================ ==================== ====================
STEPS       Legal steps, READY only in FILL, held counts of  Proved, 7 to 9 s     Proved, 8 to 13 s
            FREE and new FILL entries, valid way of a FILL
HELD        Held count of each entry equal to its linked     Proved, 13 to 30 s   Proved, 17 to 42 s
            slots
PARTNERS    FILL partner of each VICTIM in VICTIM_WAIT, in   Proved, 6 to 8 s     Proved, 7 to 9 s
            the same set and way
KEYS        Keys of used entries unique                      Proved, 8 to 10 s    Proved, 8 to 12 s
RELEASE     Entry 0 only FREE or FILL, a released entry's    Proved, 5 to 7 s     Proved, 6 to 8 s
            update in B2
ROOM        Free count against the room thresholds           Proved, 6 s          Proved, 8 s
SLOTS       Free slots for the updates in B0 and B1          Proved, 6 s          Proved, 6 s
LINKS       A linked slot names a used entry of its line     Proved, 6 to 53 s    Proved, 6 to 52 s
REENTRY     Held updates in the entry register, B0 and B1    Proved, 6 to 8 s     Proved, 6 to 8 s
FLUSH       Empty table, pipeline and queue while idle or    Proved, 7 s          Proved, 8 s
            flushing
LOOKUP      B0 lookup results seen in B1                     Proved, 7 to 10 s    Proved, 8 to 10 s
VICTIMS     Victim order list                                Proved, 6 to 9 s     Proved, 7 to 12 s
WRITEBACK   Maintenance pipeline and write-back buffers      Proved, 7 s          Proved, 7 s
FILLS       Fill tokens on ISSUED entries, fill list         Proved, 6 to 9 s     Proved, 7 to 11 s
TAGS        Tags of the watched set by entry, parts 1 to 15  Proved, 14 to 18 s   Proved, 13 to 17 s
Watch       TAGS part 0: shared checks of the watched set    Proved, 6 to 10 s    Proved, 8 to 11 s
            and the tags of entry 0, 5 runs
Victim      Watched-set rule by entry                        Proved, 8 to 10 s    Proved, 8 to 11 s
COUNTS      Counts of links, held updates, victims and       Proved, 6 to 14 s    Proved, 7 to 13 s
            fill tokens
Tally       Running sums of COUNTS parts 0, 1 and 3          Proved, 10 to 19 s   Proved, 10 to 17 s
Paired      FILL entry in VICTIM_WAIT partnered by a VICTIM  Proved, 8 to 11 s    Proved, 8 to 10 s
WAYS        Ways of FILL entries in a set distinct           Proved, 23 to 85 s   Proved, 24 to 166 s
Single      No two entries match the line in B1, 120 runs    Proved, 6 to 10 s    Proved, 7 to 13 s
Derived     Derived facts of the B1 match and a miss         Proved, 7 to 8 s     Proved, 7 to 9 s
Mutant      The mutant's checker                             Proved, 8 s          Proved, 11 s
=========== ================================================ ==================== ====================

The invariants were found one induction counterexample at a time, each in
seconds, and earlier runs with free tag data (``abc pdr`` for 30 and 40 min,
k-induction to depth 7) were undecided. Before the split into parts, each run
proved a whole group together with the mutant, with ``abc pdr`` beside
k-induction, and eleven groups in bank 0 and fifteen in bank 3 stayed
undecided at 120 s. HELD as one run, as before, was undecided after 600 s of
k-induction, and was proved in 807 s by the induction step of Yosys
``sat -tempinduct``, while each of its 16 parts alone is proved in seconds. A
run that must refute many similar checks at once, each through the same B1
decision, slows far more than the number of checks. Runs of KEYS parts still
stopped at 300 s until the derived facts were added, and runs of RELEASE parts
until the single match was, since without them the solver rebuilds the match
argument from the key pairs in every run. The single match took minutes as a
fact of the same cycle or with seven pairs in one run, and seconds with one
pair. Mutant 27's assertion, carried by every run before, slowed even the easy
groups of bank 3, which now pass in seconds. ``abc pdr`` was dropped from the
table runs, since it never proved a group first and doubled the solver load.

The data path was not the cause. The model of a run has 2,889 flop bits and
13,529 cells after ``opt_clean`` (Yosys ``stat``), against 3,960 flop bits and
15,418 cells for the flattened bank, and SymbiYosys makes of it an AIG of
2,601 latches and 126,601 AND gates. The line data, operand, write-back and
fill buffers and the address sums feed no assertion and are removed by
``opt_clean``. What stays is the table control, the hold queue and the
pipeline keys (1,224 bits of 36-bit keys), the valid and LRU bits of the 128
sets, the watched tag word and the two pending tag words.

Mutants 27 and 92 are thus proved equivalent. One weakness of the bad inputs
is open. A mutation of the running sum of VICTIM entries by one entry
(partners up to k instead of below k) still passed the tally run of part 0.
The other runs of that mutated set were not made, so whether the set as a
whole fails, as it must, is not known.

The proofs and their outcomes are listed below.

==================== ======== ================================= ==============================
Proof                Mutant   Top                               Outcome
==================== ======== ================================= ==============================
``intake_empty``     1        ``intake``                        Proved
``lru_way``          108      ``refcount_bank``, bank 3         4,760 pairs proved, 0 unproved
``table_fill_pick``  92       ``refcount_bank``, bank 0         Proved, 401 of 401 runs
``table_free_test``  27       ``refcount_bank``, bank 3         Proved, 401 of 401 runs
==================== ======== ================================= ==============================

``make proof-cases`` runs the bad inputs below, each of which must fail with
its evidence. The two table checkers run in the environment with the tag SRAM
model, without the invariants, under a bounded search from reset
(``abc bmc3``, 24 cycles). The false pair check and the false running sum
run with the invariants and under the same search.

================================================ =============================================
Case                                             Failure
================================================ =============================================
``tests/cases/proof_intake_empty_differs.sv``    Intake ``empty`` without ``~output_valid``,
                                                 a counterexample from ``abc pdr``
``lru_pre`` in ``tb/proofs.mk``                  Bank 3's B1 LRU bit inverted outside the
                                                 B2 hit, 17 pairs unproved
``tests/cases/proof_table_fill_pick_differs.sv`` Bank 0's entry 3 tested for VICTIM instead
                                                 of FILL in the fill pick, a counterexample
                                                 at cycle 11
``tests/cases/proof_table_free_test_differs.sv`` Bank 3's entry 0 freed when written without
                                                 the held count test, a counterexample at
                                                 cycle 14
``table_single_false`` in ``tb/proofs.mk``       Bank 0's pair check of entries 0 and 1 made
                                                 to reject any match of either, a
                                                 counterexample at cycle 5
``table_tally_false`` in ``tb/proofs.mk``        Bank 0's running sum of part 0 made to leave
                                                 out the slots linked to entry 0, a
                                                 counterexample at cycle 5
================================================ =============================================

7 Netlist simulations
=====================

Two short simulations run on the gate-level netlist: a scan shift through
every chain, and a four-state check that no control output is unknown after
reset. Both run under Icarus on the netlist that ``NETLIST`` names, by
default the final netlist of the flow (``6_final.v``). For a database that has
no final netlist yet, ``db-netlist`` writes one from ``CHECK_ODB``.

The combinational cells use the PDK's Verilog models, read from the platform
at run time. The scan flop, the asynchronous set and reset flop and the clock
gate use the models in ``tb/cells`` instead, for two reasons. The PDK's file
of sequential models does not compile under Icarus, and its flops change
their outputs in the same scheduling region as the clock tree, where a flop
behind a clock gate would race the flop that feeds it. The project's models
assign their outputs nonblocking. Before compilation each cell is renamed to
its RVT cell, and each scan flop and clock gate to its x1 cell, which have the
same function. The SRAMs use the macro models in ``tb/macros``, which start
at X.

The make targets are listed below.

=================== ==========================================================
Target              Function
=================== ==========================================================
``scan-shift``      Scan shift through every chain of ``NETLIST``
``x-check``         Control outputs after reset, four-state, on ``NETLIST``
``db-netlist``      Netlist of ``CHECK_ODB``, after the edit in ``CHECK_EDIT``
``netlist-cases``   The bad inputs of section 7.3, each of which must fail
=================== ==========================================================

7.1 Scan shift
--------------

``scripts/scan_chains.py`` traces each chain in the netlist from
``scan_out[k]`` back to ``scan_in[k]``, through buffers, inverters and the SI
pin of each scan flop, and counts its flops and inverting stages. The check
fails when a chain meets any other cell, an undriven net or another port, and
when a scan flop is on no chain.

The testbench ``tb/scan_shift_tb.sv`` takes the lengths and inversions from
that script. It holds ``scan_en`` at 1, runs both clocks at 100 MHz and shifts
for the length of the longest chain plus 256 cycles. Each ``scan_in`` carries
runs of 1 to 64 equal bits, of random length. Random bits in every cycle
would find no more chain faults but would make the run about 16 times longer,
because every flop drives functional logic as well. Once a chain is full, each
bit at its ``scan_out`` must equal the bit sent one chain length earlier,
inverted where the chain inverts, so at least 256 bits are compared on every
chain. A mismatch, an X or a Z fails the check, and a pass ends with
``SCAN SHIFT PASS``.

7.2 Control outputs after reset
-------------------------------

``scripts/control_outputs.py`` reads the port tables of the interface
specification, section 2, and takes every one-bit output as a control output
of the clock that its section title names. It takes the clock periods from
section 3.1 and the minimum reset lengths from section 3.2. A valid, ready or
acknowledge must be known in every sample. ``axi_wlast`` belongs to the write
data payload and, as the AXI4 protocol allows, may be X while ``axi_wvalid``
is low, so it is checked only while ``axi_wvalid`` is not 0. The outputs are
listed below.

============ ==================================================================
Clock        Control outputs
============ ==================================================================
``clk_core`` ``clone_req_ready``, ``clone_cpl_valid``, ``copy_valid``,
             ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``axi_arvalid``,
             ``axi_rready``, and ``axi_wlast`` while ``axi_wvalid`` is not 0
``clk_reg``  ``reg_ack``
============ ==================================================================

The testbench ``tb/reset_x_tb.sv`` starts with every flop, latch and SRAM at X
and with idle inputs: valids low, readies high, data and ``scan_en`` at 0.
Both clocks run at their functional periods. Both resets fall together
between clock edges, and each rises after its minimum length. From the rise
of each reset until 64 ``clk_reg`` cycles after the later one, the control
outputs of each clock are sampled at every falling edge of that clock. An X
or a Z fails the check, and a pass ends with ``RESET X CHECK PASS``.

7.3 Bad inputs
--------------

Each case edits the placed database before its netlist is written, and
``netlist-cases`` requires its check to fail with the message of its
``Expect:`` line. The cases and the failures that they must give are listed
below.

========================================== ========================= ===========================
Case                                       Edit                      Failure
========================================== ========================= ===========================
``scan_unstitched_flop.tcl``               The 100th flop from the   The trace of chain 3 meets
                                           end of chain 3 takes SI   a logic cell
                                           from its D net
``scan_gate_test_enable_low.tcl``          The clock gate with the   A ``scan_out`` bit is X
                                           most loads has SE tied
                                           low
``reset_x_copy_valid_without_reset.tcl``   The flop behind           ``copy_valid`` is X
                                           ``copy_valid`` takes its
                                           own QN as D
========================================== ========================= ===========================

7.4 Limits
----------

Both simulations have zero delay, so shift timing and hold on the chains are
left to the timing sign-off in shift mode. Capture with ``scan_en`` at 0,
test patterns and fault coverage are not simulated. The chain order is not
compared with the stitching, and SE is not traced: a flop with SE off is found
only where its D differs from the shifted data.

The reset check covers both resets together at their minimum lengths from an
unknown state, with idle inputs. It does not cover a reset of one domain
alone, a reset in traffic, the outputs while a domain is in reset, or the
fall of the AXI4 valids and readies with ``rst_core_n``. The testbench of
section 1 covers these on the RTL. Data outputs are not checked.

The models in ``tb/cells`` are written from the cell functions, not taken
from the PDK, and the SRAM models are behavioural, so neither simulation checks
the PDK's own models.
