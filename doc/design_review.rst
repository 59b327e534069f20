===========================
Clone engine: design review
===========================

1 Scope
=======

The plan was reviewed against the requirements before any design work, and
again after the first fixes had changed the architecture. Each review worked
concrete cases through the plan and kept only faults that it could show with a
failing case. The results are listed below with the fix, or the reason for
none, and the test or run that covers each. Runs are those of the testbench
in *Clone engine: test plan*, and models are the Murphi models of *Clone
engine: protocol models*.

2 First review
==============

The findings of the first review are listed below, numbered as they were
reported.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Three lines of one set miss in one bank within a fill round trip
       (physical blocks 320, 8512 and 16704 are lines 40, 1064 and 2088 of
       bank 0, all in set 5). Two take both ways in FILL, the third waits in
       B1 for a way, and the held updates of the first fill can never
       re-enter past it. Ten clones of one 1 MiB image right after reset fill
       the hold queue while B1 waits for a slot, with the same hang. The
       bank's credits stop, and with them every request.
     - Serious
     - An update leaves the input FIFO only when the hold queue has a slot
       for it and for every update in B0 and B1. B1 never waits. A line in
       FILL or WB, a line with held updates, a full set and a full table all
       send the update to the hold queue, from which it re-enters ahead of
       new input in per-line order.
     - Bank pipeline model with both cases. Runs ``set_conflict`` and
       ``repeat_clone``.
   * - 2
     - An 8 GiB clone whose chunks alternate between fragmented and shared
       gives 4,096 copy descriptors. The 12-bit count in the completion wraps
       to 0, and because copy descriptors carry no sequence number, software
       credits them to later requests.
     - Serious
     - Each time a request's count reaches 4,095, a completion with status
       MORE and the same sequence number is sent and the count restarts.
     - Run ``more``, checked against the reference model.
   * - 3
     - A request completes while its eight lines are still dirty in the
       banks. A later write-back of one of them gets SLVERR, and the line is
       lost without a record. Only a core reset cleared the error, and it
       drops the other seven lines, so a later free takes counters to 0
       while the clone still maps the blocks.
     - Serious
     - A failed write-back keeps its address and data readable, CLEAR_ERROR
       clears the error, and a flush works in the error state. The
       specification states that completed increments stay in the bank
       caches until they are evicted or flushed.
     - Run ``errors``. A write-back gets an error response, the error is
       cleared and the banks are flushed, and the memory image is checked
       against the reference model.
   * - 4
     - With a fully synchronous reset synchronizer, ``clone_req_ready`` and
       the AXI4 valids stay high for two or three cycles after
       ``rst_core_n`` falls. Requests taken then are lost, and AXI4 valids
       are high while ARESETn is low.
     - Serious
     - Every port valid and ready is gated by the synchronized reset, and
       the synchronizer asserts at once. Finding 13 later changed the gating
       of every port outside the AXI4 link.
     - Runs ``reset_core``, ``reset_reg`` and ``reset_both``, each reset in
       mid-traffic and at its minimum length. They check that no port
       completes a handshake while its domain is in reset.
   * - 5
     - With 16 outstanding reads and no stated fabric latency, a cold
       sequential walk cannot keep one chunk every four cycles. The all-miss
       figure of one extent per 8 cycles left out the nine write beats that
       each all-miss extent needs.
     - Minor
     - The plan assumes 64 cycles of fabric latency, keeps 32 reads and 32
       writes outstanding, prefetches descriptors in 4-beat bursts four
       bursts ahead, writes records in bursts, and states the all-miss rate
       that follows.
     - Run ``workload`` with the memory model at 64 cycles of latency. It
       prints ``extent_cycles`` for a pass whose lines and descriptors are
       cached and ``miss_extent_cycles`` for a pass in which neither is. A
       cold walk over resident lines is not measured on its own.
   * - 6
     - The storage that the plan itself specifies needs at least 21,000
       flip-flops against the 17,300 implied. The block lands near 61,000
       cells rather than 52,000, and the outline, channels and band were
       drawn for the wrong size.
     - Serious
     - The estimate is rebuilt from each unit's flip-flops (about 61,000
       cells with 8 banks, 51,000 with 6), the address map for 6 and 7
       banks is defined, and the outline follows. ``NUM_BANKS`` is set at the
       first synthesis to come nearest 50,000.
     - First synthesis run record, with the cells of each unit and the
       choice of ``NUM_BANKS``.
   * - 7
     - Every SRAM input needs 50 ps of hold, more than a scan flip-flop's
       clock-to-output of 36 to 50 ps at the fast corner. With SRAMs and
       their driving flip-flops clocked together, each of about 2,200 SRAM
       inputs needs a hold buffer.
     - Serious
     - SRAM clock pins hang one tree level above their driving flip-flops
       and arrive about 30 ps early at the fast corner. The hold buffers that
       remain are budgeted in the channels.
     - Clock tree run record, with SRAM clock arrival against the driving
       flip-flops at the fast corner and the hold buffer count before and
       after.
   * - 8
     - The locked limit of 100,000 cells lets a netlist of far more than the
       planned 50,000 instances pass the size check.
     - Serious
     - No change. The locked figure is a ceiling at twice the estimate,
       because synthesis settings alone move the count by about half. The
       size target is held by the rule for ``NUM_BANKS`` and the project's
       own cell count.
     - First and every later synthesis run record, which report the logic
       cells against 50,000.
   * - 9
     - The logic budget per cycle was quoted as about 1,000 ps. A period of
       1,176 ps less 35 ps of uncertainty, 145 ps of scan flip-flop overhead
       and about 60 ps of derate leaves about 930 ps, and 895 ps at 880 MHz.
     - Minor
     - The plan quotes 930 and 895 ps.
     - Placed timing run at the slow corner, with scan flip-flops, clock
       gates, derates and uncertainty in.
   * - 10
     - The credit round trip of four cycles equals a 4-entry bank FIFO. One
       more register on either path drops back-to-back updates of one line
       to 0.8 a cycle.
     - Minor
     - The bank input FIFO has 6 entries.
     - Run ``workload``, whose ``line_update_cycles`` the limits hold to
       1.0.

3 Second review
===============

The second review took the plan with the fixes above. Its findings are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 11
     - Both write-back buffers of a bank are full because the AXI4 write
       channel is stalled, and a second line is evicted. Its tag is replaced
       and its fill issued at once, and the fill data can reach the way
       before the victim has been read for write-back. The victim's
       increments are overwritten.
     - Serious
     - A line's fill is issued only after its victim is in a write-back
       buffer.
     - Bank message model. Run ``writeback_stall``.
   * - 12
     - A descriptor read is in flight when software writes INVALIDATE after
       changing a map. The read returns afterwards and installs the old
       descriptor, and later chunks of the walk increment the counters of
       blocks that the source no longer maps.
     - Serious
     - Reads outstanding at an invalidate never install (an epoch bit per
       read), and the walker fetches the descriptor again.
     - Run ``invalidate``.
   * - 13
     - When ``rst_core_n`` falls, ``clone_req_ready``, ``clone_cpl_valid``
       and ``copy_valid`` fall between clock edges, while the command
       processor and the copy DMA keep running and sample them. A neighbour
       can see a transfer that the engine did not make, or capture a
       changing level.
     - Serious
     - Both edges of each reset pass two flip-flops, and the port gates use
       that level, so they change only on a clock edge. The AXI4 gates keep
       the immediate assertion, because the fabric resets on the same pin.
     - Runs ``reset_core``, ``reset_reg`` and ``reset_both``, which check
       that port outputs change only after a clock edge.
   * - 14
     - In a stream of hits to different lines, a B2 read that falls in the
       cycle of an older update's B5 write loses the single SRAM port and
       holds B0 to B2. The hit reaches its SRAM write eight cycles after B0,
       above the limit of seven to which the in-flight table is sized.
     - Serious
     - Updates reserve their SRAM read and write cycles before they enter
       B0, and fills and victim reads reserve theirs too. The B2 stall
       becomes an entry rule. The hit latency is fixed at five cycles.
     - Bank pipeline model. Bank assertions on the data SRAM reservations
       (no cycle used or reserved twice, no access without a reservation);
       no stage from B0 to B5 can stall, so the latency is fixed by
       construction.

4 Other findings
================

The finding below arose in writing the specification, outside the two
reviews.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 15
     - With 6 banks the set is line bits [6:0]. Since 6 is even, every line
       of bank ``b`` has ``line[0]`` equal to ``b mod 2``, so a bank uses only
       the 64 sets whose low bit matches, half of its capacity. With 7 or 8
       banks every set is used.
     - None with 7 or 8 banks. With 6, more misses and no loss of function.
     - With 6 banks the set is taken from line bits [7:1] and the tag is
       ``{line[36:8], line[0]}``, so every set is used (*Clone engine:
       refcount bank*, section 3.1).
     - The ``set_conflict`` run, whose lines of one set lie 128 x
       ``NUM_BANKS`` lines apart and so share a set with every bank count.
       No run fills every set of a bank.

5 Closure findings
==================

The findings below came from the first routed runs and their sign-off, and
each names the run that shows it and whether it is fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 16
     - The tree builder hangs the 683 clock gates on a tree of their own, so
       a gate's clock pin is reached about 90 ps before the flops below it
       and about 200 ps before the register tree's flops that drive its
       enable. The enable paths of the in-flight tables' entry gates then
       miss setup by up to 141.9 ps at sign-off (run E), and the gated
       subtrees are not balanced at the fast corner.
     - Serious
     - The designed tree of the plan's section 9.4 hangs every gate, and
       its copies over at most 16 flops, on a leaf of the register tree.
       On run E's placement the worst gating check read +41.8 ps (trial G).
       Fixed: run H, routed with this tree, meets setup and hold at every
       corner at sign-off.
     - Runs E and E1, sign-off slack; ``runs/run_e1_pictures.rst``; trial G
       (``runs/trial_g_clock_tree.rst``); run F, tree stage; run H, sign-off
       slack (``runs/signoff_run_h.txt``).
   * - 17
     - The flow's estimates read setup +23.9 ps after placement and
       -2.9 ps after the tree, where sign-off reads -141.9 ps on the routed
       block, a gap of about 140 to 165 ps on the worst paths. The tree
       stage read the worst gating check as met.
     - Serious
     - Signal wires are estimated with values fitted to extraction, and
       setup after the tree is repaired with a 40 ps margin (*Clone engine:
       flow*, section 7). In run F the tree stage read +34.5 ps and
       extraction +19.9 ps on the same 200 endpoints, with a mean optimism
       of 31.3 ps (run E 53.1 ps). In run H the tree stage read +34.5 ps
       and extraction +3.3 ps, with a mean optimism of 24.6 ps and a 95th
       percentile of 56.2 ps. Still open against the aim of 20 ps.
     - ``runs/correlation_run_e.rst`` (run E, 260 endpoints per stage);
       ``runs/run_f.rst``, section 6 (run F, 200 endpoints);
       ``runs/correlation_run_h.rst`` (run H, 200 endpoints).
   * - 18
     - The route stage stops after the router's second pass with 12,505
       violations (run E), which sign-off reads as 9,729 rule violations,
       493 shorts and 245 DRC markers. Each pass takes more than an hour and
       about 47 GB with swap.
     - Serious
     - Open for the route stage. Run F's two stock passes took 1 h 39 min
       and left 10,663 violations, 5,531 on M2, where global routing used
       68% of capacity on average, and run G's took 1 h 14 min and left
       10,509. Passes around violations cannot be stepped inside the route
       stage's session (``DRT-0002``), so the first ECO round's route works
       around the residue, which it took to none in runs F, G and H. Run H,
       a make signoff run, passes sign-off's routing, drc and lvs this way.
     - Runs E and E1, sign-off routing, drc and lvs; run E2, where they
       pass; run F (``runs/run_f.rst``, section 4); run G
       (``runs/run_g.rst``, sections 3 and 4); run H, sign-off routing.
   * - 19
     - The first timing ECO removed every signal wire and routed the whole
       block again from its guides, 3 h 27 min for 1,506 changed cells (run
       E1). With the old wires kept, a plain detailed route still rips up
       every net in its first passes.
     - Serious
     - The ECO's router session is stepped by hand: the nets that the round
       changed are routed alone, every other wire is kept, and passes around
       violations follow (*Clone engine: flow*, section 7.2).
     - Run E2 (``runs/timing_eco.rst``): the changed nets alone took
       1 h 11 min and 47 GB, since the router still visits every worker.
       Run E4's 295 nets showed the same, and was stopped. Threshold rounds
       (runs E3 and the 880 MHz round 1) change no pin shape and route
       nothing, so they avoid the router. Run H's repair round routed its
       17,554 changed nets in 1 h 7 min with every other wire kept.
   * - 20
     - With both corners loaded in one session, the tree stage's timing and
       the target check read run E's worst gating check at +0.3 and
       -2.9 ps, where a session with the slow corner alone reads -131.3 ps
       on the same database.
     - Serious
     - Open. Sign-off reads one corner at a time, and the designed tree
       removes the gap that the gating checks lost. The cause in the
       two-corner session was not examined.
     - Trial G (``runs/trial_g_clock_tree.rst``), section 1.
   * - 21
     - A 1,136 ps period gives sign-off a port skew bar of 56.8 ps, below
       the 57.4 ps of run E's tree, and the raise keeps the base tree.
     - Serious
     - The base revision's tree must meet the tighter bar. The designed
       tree read 36.0 ps (run F, placement estimate). Fixed: sign-off reads
       33.1 ps on run H's 880 MHz round.
     - 880 MHz round 1, sign-off clocks (``runs/rev880_rounds.rst``); run H's
       880 MHz round, sign-off clocks (``runs/run_h.rst``, section 5).
   * - 22
     - The designed tree names each clock net after its buffer. Reading the
       extracted SPEF, OpenSTA takes the net's nodes for pins of the buffer
       (``STA-1652``) and drops the RC networks of 2,171 clock nets, so
       clock latency and skew after extraction read too small.
     - Serious
     - Every ECO and correlation session renames such a net before it
       extracts or reads parasitics (``flow/net_names.tcl``).
     - Run F, ECO round 1: no ``STA-1652`` after the renaming
       (``runs/run_f.rst``, section 5).
   * - 23
     - The designed tree's trunk rule doubles the wire width on M5 and M6.
       Twice the minimum M5 width breaks the deck's width rule, and jogs of
       the wide wires break its bend and rectangle rules, which the router's
       own check does not read.
     - Serious
     - The tree script gives the trunk double spacing at the minimum width
       (*Clone engine plan*, section 9.4). Run G's route stage left no
       rectangle-only marker on M5 (run F 108). Fixed: sign-off's routing
       and drc checks pass on run H.
     - Run F, sign-off routing (170) and drc (18) (``runs/run_f.rst``,
       section 9); run G, router (``runs/run_g.rst``, section 3); run H,
       sign-off routing and drc.
   * - 24
     - A repair round's router stops with ``DRT-1231`` on scan enable pins
       without an access point, on nets that the round did not change (run
       G's second repair round, 56 hold and 4 clock buffers). Run G's first
       round, with ten times the changes, routed without a stop.
     - Serious
     - Open. The route session runs again with those pins' nets routed
       anew, up to three times (commit 7af0547); each try found one or two
       new pins, six in all, and the cause is not known. Run H avoids a
       second repair round with a 12 ps hold margin in the first, at the
       cost of 8,751 hold buffers, and did not meet the stop.
     - Run G, ECO rounds (``runs/run_g.rst``, section 4); run H
       (``runs/run_h.rst``, section 3).

6 Power recovery findings
=========================

The findings below came from the power recovery of the 880 MHz revision on
release 1.0's database (*Run record: power recovery of the 880 MHz
revision*).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 25
     - Release 1.0's 880 MHz revision keeps every register at LVT and a
       fifth of the logic at LVT or SLVT, although most cells have over
       27 ps of setup slack at the slow corner. A threshold round could
       save up to 0.73 mW on the workload and 76% of the leakage at the
       slow corner.
     - Minor
     - A recovery round after the threshold round takes cells with setup
       slack one flavor slower per pass and puts back every swap on a path
       that ends under its margin (``flow/eco_recover.tcl``). A smaller
       drive could save at most 38 uW and would need its nets routed
       again, so no drive-strength round is run.
     - Measurement and round (``runs/rev880_recovery.rst``, sections 2
       and 4).
   * - 26
     - The ECO sessions read setup on paths from input ports 17.0 ps
       optimistic against sign-off, on release 1.0's database, because
       the constraints choose the port delays' reference register before
       the parasitics are read. Register paths read the same as sign-off.
     - Serious
     - The recovery round keeps a 17 ps setup margin on every path, the
       measured error (``REV880_RECOVER_SETUP_MARGIN``). The session's
       reading was not changed, since the threshold round of release 1.0
       uses it too.
     - ``scripts/estimate_error.py`` on the round's endpoints against
       sign-off's tables (``runs/rev880_recovery.rst``, section 3).
   * - 27
     - A flavor swap of the register that the constraints chose as the
       port delays' reference leaves those delays on a pin that no longer
       exists. The first trial of the recovery round then read -2,500 ps
       of setup in its own session, where a new session on the same
       database read -14 ps.
     - Serious
     - The round keeps both reference registers at their flavor and stops
       if the constraints chose none.
     - Trial of the recovery round (``runs/rev880_recovery.rst``,
       section 3).
   * - 28
     - The content stamps read a ``config.mk`` section up to the next
       title that starts with a capital letter, so the section "880 MHz
       revision" was hashed into the base revision's ECO stage and the
       880 MHz stage hashed none of its own settings.
     - Minor
     - Titles that start with a digit end a section too. The base
       revision's ECO section is unchanged in content, so the stamps of its
       ECO and final stages were renamed to the new hash once by hand and
       nothing of the base was built again.
     - ``flow/flow.mk``; the base revision's sign-off on this record's
       run (``runs/rev880_recovery.rst``, section 5).
   * - 29
     - The plan states that every port register lies within 30 ps of the
       mean clock arrival at every corner. Sign-off reads 33.1 ps on run H
       and the project's check a spread of 43.6 ps at the slow corner.
     - Minor
     - The plan now states the measured figures and lists the miss, which
       stays open (``signoff/pending``, row ``port_skew``). The released
       base's tree is frozen, so both revisions carry it.
     - Run H, sign-off clocks and ``make check-targets``.

7 Port verification findings
============================

The findings below came from verification of release 1.1 at the ports,
against the specification. The run record of the layout that carries the
fixes is *Run record: run K*.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 30
     - A fabric that asserts ``axi_awready`` only once it has seen
       ``axi_wvalid`` for the burst, as AXI4 allows, hangs the link: the
       AXI4 master held every beat until its burst's address had been
       taken, so ``axi_awvalid`` stayed high and ``axi_wvalid`` low.
     - Serious
     - Write data is offered whatever ``axi_awready`` does, and the order
       queue keeps the beats in address order.
     - ``writeback_stall``, phase with the address-after-data slave.
   * - 31
     - A request that starts in the commit unit while ERROR is high has its
       head, tail or copy-all descriptor held back. When software clears
       ERROR before the request's completion leaves, the completion says OK
       although the destination was never copied.
     - Serious
     - A request with a descriptor held back completes with BUS, whatever
       ERROR is by then. A failed line fill withholds nothing, since its
       blocks are copied.
     - ``errors``, cleared-error phase: copy-all, head and tail, head only
       and tail only.
   * - 32
     - A register port reset sampled just before a read is requested lets
       the access start one edge later with the fields that the master
       drives in the next cycle, so a cut read becomes a write of another
       register.
     - Serious
     - The port samples the fields at the same edge as ``reg_req`` and
       starts no access while the synchronized reset pin is low. A request
       still high after the reset starts once.
     - ``reset_reg``, cut read, cut write, held write and abandoned-start
       phases.
   * - 33
     - Sign-off held ``scan_en`` constant by case analysis in both modes, so
       its change between shift and capture into every SE pin and clock
       gate was timed by the implementation constraints alone, and the
       hand-off constraints did not time it either.
     - Minor
     - The shift mode has no case analysis on ``scan_en``, which is timed
       from its 5,000 ps input delay in sign-off and in the hand-off views
       of both revisions. Once timed, its paths into the register chain's
       ``clk_reg`` flops fell under the one-period crossing bound, so
       ``scan_en`` is bounded to one shift period from the pin, as the
       resets are.
     - Sign-off slack, shift mode, on run K before the bound and after it
       (+3,483.3 ps at the slow corner, ``runs/run_k.rst``, section 3), and
       ``make scan-enable-timing``.
