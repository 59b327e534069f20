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
answer chosen transactions with SLVERR or DECERR. Its valids and readies are
low while ``rst_core_n`` is low, and a core reset drops every transaction in
flight.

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
line that failed, and it copies the chunks or blocks concerned.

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
                                 beat; write data never ahead of its address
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
                    miss; flush and memory compare. Prints the
                    figures of section 5 below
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
``reset_reg``       Register port reset alone, 4 ``clk_reg``     3.2       4
                    cycles, at each of 8 ``clk_reg`` offsets,
                    with core traffic running on
``reset_both``      Both resets falling together, each at its    3.2       4
                    own minimum, at 24 ``clk_core`` offsets
``set_conflict``    Six rounds of three or five lines of one     6.3, 9    1
                    set in every bank within one request, with
                    fresh partial masks; two requests without
                    backpressure, then three back to back with
                    it; two sets of one bank interleaved; the
                    blocks 320, 8512 and 16704 in bank 0 with 8
                    banks
``repeat_clone``    Twelve clones of one aligned extent and      9         1
                    twelve of an unaligned one right after
                    reset, three times
``more``            One request of exactly 4,095 copy            4.5       2
                    descriptors, and one of 4,169
``errors``          Two write-back errors in a flush, the        8.3, 8.1  3
                    captured line, a flush in the error state,
                    CLEAR_ERROR, flush and repair; a failed
                    descriptor read, line fill and record
                    write; requests refused while ERROR is high
``invalidate``      A descriptor read held in the slave while    8.2
                    the map changes and INVALIDATE is written,
                    for a demand read, a prefetch and a cached
                    descriptor; the chunk is then cloned
``writeback_stall`` Two dirty lines per set in every bank        6.3, 9
                    evicted while the write channels stall, then
                    refilled; memory compare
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

6 Limits of the bench
=====================

The bench does not check the moment at which a completion leaves relative to
its copy descriptors, because the copy queue may hold them. The IDLE,
FLUSH_BUSY and RING_FULL bits are used to sequence the runs but are not
checked cycle by cycle. A request in flight during an error response is
avoided except where the specification fixes its outcome, and maps are never
changed under a request that uses them. Scan is held in functional mode.
