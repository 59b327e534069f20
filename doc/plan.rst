=================
Clone engine plan
=================

1 Design
========

The clone engine turns a clone of a logical block range into reference-count
increments. For each 16 KiB physical block that the source range maps, it adds
one to the block's 16-bit counter and appends a destination record that points
the destination range at the same block. Parts of a range that cannot be shared
leave as copy descriptors for the copy DMA. The ports, formats, registers and
the outcome of colliding requests are specified in *Clone engine: ports and
registers*, and this plan does not repeat them.

``clone_engine`` is one flat block on ASAP7 with 21 SRAM macros, signed off as
one level of the same name. It is closed at 850 MHz for the first stepping and
raised to 880 MHz by timing ECO on the frozen database for the faster speed
grade (section 11). Requests enter on the west edge, memory traffic leaves on
the north edge and copy descriptors on the east edge, and the eight refcount
banks stand along the south edge.

The sizing parameter is ``NUM_BANKS``, the number of refcount banks. It is
planned at 8, and 6 or 7 are allowed. It is fixed at the first synthesis to
bring the block nearest 50,000 instances (section 2.3). The first synthesis
gave far more than 50,000 cells at every allowed count, so ``NUM_BANKS`` is 6,
the count nearest it. Figures in this plan are for 8 banks unless stated, and
the estimates of sections 2 and 6 are the plan's, not measured sizes.

2 Units and memories
====================

2.1 Units
---------

The units are listed below with the flip-flops that each copy must hold and an
estimate of its cells. The estimate is counted from storage, and the first
synthesis replaces it.

======================== ======================== ======== ========= ===============
Unit                     Module                   Copies   Flops     Cells
======================== ======================== ======== ========= ===============
Range intake             ``intake``               1        400       1,200
Extent walker            ``extent_walker``        1        1,500     4,500
Lane crossbar            ``lane_crossbar``        1        700       2,500
Refcount bank            ``refcount_bank``        8        1,500     3,800
In-flight line table     ``inflight_table``       8        700       1,500
Commit unit              ``commit_unit``          1        3,400     6,000
Copy queue               ``copy_queue``           1        300       800
AXI4 master              ``axi_master``           1        1,200     2,500
Register port and file   ``register_port``,       1        600       1,200
                         ``register_file``
All copies                                                 25,700    61,100
======================== ======================== ======== ========= ===============

The in-flight line table is instantiated inside each bank. Every SRAM, clock
gate and synchronizer is reached through its wrapper (``sram_256x128``,
``sram_256x64``, ``sram_128x64``, ``sram_64x64_2p``, ``clock_gate``,
``sync_2ff``, ``reset_sync``).

2.2 Memories
------------

The macros are listed below with their sizes from the kit's abstracts and the
power that the IR analysis adds for each (section 8).

===================== ================= ============== ======== ======== ======= ======================
Macro                 Wrapper           Size (um)      um2      Count    mW      Use
===================== ================= ============== ======== ======== ======= ======================
``fakeram_256x128``   ``sram_256x128``  16.72 x 84.00  1,404.5  8        4.0     Bank data, 256 lines
``fakeram7_128x64``   ``sram_128x64``   16.72 x 21.60  361.2    8        2.5     Bank tags, 128 sets
``fakeram_256x64``    ``sram_256x64``   16.72 x 42.00  702.2    3        2.5     Walker data (2), tags
``fakeregfile_64x64`` ``sram_64x64_2p`` 8.36 x 28.00   234.1    2        1.0     Intake, copy queue
Total                                                  16,699.9 21       61.5
===================== ================= ============== ======== ======== ======= ======================

A bank holds 256 lines of eight 16-bit counters in two ways of 128 sets. Its
data SRAM is addressed by ``{set, way}``, and one tag word holds both ways'
tags. The walker's cache holds 512 extent descriptors in two ways of 256 sets,
one data SRAM per way and one tag SRAM. The two queue macros are two-port, and
each holds 32 entries of two 64-bit words. Valid and LRU bits are flip-flops in
both caches, so that one reset cycle clears them.

2.3 Bank count
--------------

The bank count moves the size most. With 6 banks the block has about 50,500
cells (21,300 flops) and 17 macros of 13,169 um2. With 8 it has about 61,100
cells and 21 macros. The count that comes nearest 50,000 instances at the first
synthesis is taken, and the outline follows from that netlist (section 7.1).

With 8 banks the bank of a line is ``line[2:0]``, the set ``line[9:3]`` and the
tag the 27 bits above. With 6 or 7 banks the bank is ``line mod NUM_BANKS``,
computed by the walker in a stage of its own. With 7 banks the set is
``line[6:0]`` and the tag the 30 bits above. With 6 banks every line of a bank
has the bank's own low bit, so the set is taken from ``line[7:1]`` and the tag
is ``{line[36:8], line[0]}``. Every bank thus uses all 128 sets.

3 Data flow
===========

A request is written into the intake queue as two 64-bit words. When it leaves
the queue, it is numbered and split into an unaligned head, an aligned body of
whole 16 KiB blocks and an unaligned tail. The body goes to the extent walker,
and the head and tail lengths travel with the request's header through the
walker to the commit unit, which turns them into copy descriptors.

The walker takes one body at a time. For each 1 MiB chunk it looks up the
source volume's extent descriptor in its cache, fetching groups of eight
descriptors through the AXI4 master on a miss and prefetching up to four groups
ahead. It intersects the chunk's mapped blocks with the body and sends the
result to the commit unit as a piece, which takes a commit entry. A shared
piece also becomes one line update for each refcount line that it touches (one
to nine), with a mask of the counters in the piece.

The crossbar carries up to four line updates a cycle from the walker's lanes to
the banks. Each bank increments the masked counters of the line, saturating at
0xFFFF, and returns a saturation mask to the commit unit. A bank that misses
fills the line from refcount memory and writes the victim back, both through
the AXI4 master.

The commit unit retires its oldest complete piece. Each run of incremented
blocks becomes a destination record, written to the ring in memory in bursts of
up to four, and each run of saturated blocks becomes a copy descriptor for the
copy queue. A request completes in order once its records are written and its
copy descriptors are queued.

The AXI4 master carries four kinds of transaction on one 128-bit link. They are
listed below with the unit that issues each.

==================== ========= ========== ======== ===============================
Transaction          Channel   ID         Beats    Issued by
==================== ========= ========== ======== ===============================
Descriptor read      read      8          4        Extent walker
Line fill            read      bank       1        Refcount bank
Line write-back      write     bank       1        Refcount bank
Record write         write     9          1 to 4   Commit unit
==================== ========= ========== ======== ===============================

4 Pipelines
===========

Each pipeline is outlined here. The stage contents, stalls and bypasses are
given in *Clone engine: intake, extent walker, crossbar*, *Clone engine:
refcount bank* and *Clone engine: commit, copy queue, AXI4 and registers*.

4.1 Intake
----------

The port register and its skid buffer feed the queue's write port, which takes
one 64-bit word a cycle and thus one request every two cycles. The read side
reads both words, assigns the sequence number and classifies the request, with
the 40-bit limit compare and the head and tail arithmetic spread over
registered stages. The intake stops handing requests to the walker while a
flush is pending, and keeps filling its queue.

4.2 Extent walker
-----------------

The walker has five stages, one chunk a cycle on cache hits. With 6 or 7 banks
a sixth stage computes the bank of the piece's first line.

===== ==========================================================================
Stage Work
===== ==========================================================================
W0    Descriptor index and address, read of both data SRAMs and the tag SRAM
W1    Tag compare and descriptor select
W2    40-bit overlap compare of the chunk's mapped range against the body
W3    Piece formed (physical range, lines, first and last masks), commit entry
      allocated
W4    Up to four line updates a cycle, one per lane, in lane order
===== ==========================================================================

A piece of nine lines takes three cycles of W4 and holds W0 to W3 meanwhile.
The W2 compare is the block's second-longest path and stands alone in its
stage.

4.3 Crossbar
------------

Lane updates are registered at the walker end and again at the far end, which
is the bank's input FIFO. A group moves only when every bank that it targets
has a credit, and each bank returns a credit when an update leaves its FIFO.
Returns travel back through a register at each end, one per bank per cycle.

4.4 Refcount bank
-----------------

An update passes the bank's input FIFO and an entry register, and then the
pipeline below. An update enters B0 only when it can run to its SRAM write
without a stall, so the hit latency from B0 to the SRAM write is exactly five
cycles, and six from the entry register.

===== ==========================================================================
Stage Work
===== ==========================================================================
B0    Tag SRAM read at the line's set
B1    Tag compare, in-flight table and hold queue lookup, and the hit, hold or
      miss decision
B2    Data SRAM read in its reserved cycle, skipped when an older update of
      the line will forward
B3    Read data registered
B4    Forward select and eight 16-bit saturating increments
B5    Data SRAM write in its reserved cycle, return to the crossbar
===== ==========================================================================

The data SRAM has one port. An update reserves its read cycle and its write
cycle before it enters B0, and fill writes and victim reads reserve theirs in
the same way. An update that has no older update of its line in B0 or B1 does
not enter while one is in B2, because it would read in the cycle of that
update's write. B1 never waits. An update that cannot proceed at B1 goes to the
8-entry hold queue and re-enters ahead of new input once its cause has cleared.
The 16-entry in-flight line table tracks lines under fill, victims not yet
read and lines under write-back; a way that an update in B2 to B5 still writes
is kept from eviction by a scan of those stages. A line's
fill is issued only after its victim has been read into a write-back buffer.

4.5 Commit unit and copy queue
------------------------------

The commit unit keeps 32 piece entries in issue order and marks each line's
return as it arrives, up to one per bank per cycle. It retires the oldest
complete piece and forms one record or copy descriptor a cycle. Records gather
into bursts of up to four beats. The copy queue writes one descriptor every two
cycles into its two-port macro and sends one every two cycles.

4.6 AXI4 master
---------------

The master arbitrates round-robin among walker reads, bank fills, bank
write-backs and record writes, with up to 32 reads and 32 writes outstanding.
Every AXI4 output is registered, and every input passes a register with a skid
buffer, except the write responses, which are always taken and pass a plain
register. Read data is broadcast to the banks and the walker with its ID.
Write-back data gathers through a register and a 2:1 multiplexer at the top of
each bank channel and a 4:1 multiplexer at the master, which is one arbiter
placed as three levels.

4.7 Register port
-----------------

The port on ``clk_reg`` registers an access, holds its address and write data
and raises a request level. The register file on ``clk_core`` synchronizes the
level, performs the access once, holds the read data and raises an acknowledge
level, which the port synchronizes in turn. An access takes about four cycles
of each clock.

5 Clocks, resets and modes
==========================

5.1 Clocks and modes
--------------------

The clocks are listed below. The constraints, limits and scripts use these
names.

============= ============= ======================= ================= ===========
Clock         Source port   Function, 850 MHz       Function, 880 MHz Shift
============= ============= ======================= ================= ===========
``clk_core``  ``clk_core``  1.176 ns                1.136 ns          10 ns
``clk_reg``   ``clk_reg``   5.0 ns                  5.0 ns            10 ns
============= ============= ======================= ================= ===========

The two clocks have no phase relation. The modes are ``func`` and ``shift``. In
``shift`` both clocks run at 100 MHz, ``scan_en`` is high and both resets are
held inactive. The register access request and acknowledge are the only
synchronized signals between the clocks (section 6.4).

5.2 Reset structure
-------------------

Both reset pins are asynchronous and active low. Each domain's logic is reset
synchronously, because ASAP7 scan flip-flops have no asynchronous reset. The
signals derived from the pins are listed below.

============= ============================= ======================================
Signal        Derived by                    Use
============= ============================= ======================================
``core_run``  ``sync_2ff`` on ``clk_core``  Gates ``clone_req_ready``,
                                            ``clone_cpl_valid``, ``copy_valid``
                                            and the inputs paired with them
``core_rst``  One register after            Synchronous reset of every
              ``core_run``                  ``clk_core`` unit
``axi_run``   ``reset_sync`` on             Gates every AXI4 valid and ready in
              ``clk_core``                  both directions
``reg_run``   ``sync_2ff`` on ``clk_reg``   Gates ``reg_ack``
``reg_rst``   One register after            Synchronous reset of
              ``reg_run``                   ``register_port``
============= ============================= ======================================

Both edges of ``core_run`` and ``reg_run`` pass two flip-flops, and these port
gates change only on a clock edge. The command processor and the copy DMA keep
running through the engine's resets and sample these ports at every edge. The
AXI4 gates are the exception. ``reset_sync`` clears at once when ``rst_core_n``
falls and releases after two edges, because the fabric side of the link resets
on the same pin and AXI4 requires its valids low while ARESETn is low.
``reset_sync`` is built from two non-scan flip-flops with asynchronous reset
(``DFFASRHQNx1``), which stay out of the scan chains. The gates sit after the
boundary registers, and they are the one exception to registered ports.

Every port valid and ready flip-flop has the reset value 0. Control flip-flops
are either clocked by an ungated clock or sit behind a clock gate whose enable
is forced on by the reset. ``core_rst`` reaches the control flip-flops of every
unit through a buffer tree timed as an ordinary one-cycle path.

5.3 Each reset alone and both together
--------------------------------------

A core reset alone (``rst_core_n``) closes the AXI4 link at once and the other
core ports two edges later. It then resets every ``clk_core`` unit and the
registers, which abandons every request, line update, cached line and cached
descriptor, every outstanding AXI4 transaction and the sequence number. The
fabric resets on the same pin and abandons the same transactions. Increments
held only in the bank caches are lost. The register port is not reset. An
access in progress keeps its request level up. The register file ignores the
level for 15 cycles after the reset and then performs the access against the
registers' reset values.

A register-port reset alone (``rst_reg_n``) closes ``reg_ack`` two edges after
the pin falls and then returns ``register_port`` to idle with its request level
low. An access whose request the core has already seen is performed there, and
its acknowledge is dropped when the core sees the request fall. The port starts
no new access until it sees the acknowledge low. The registers and the rest of
the engine are not affected.

Both resets together act as each alone in its own domain, released in either
order. After the later release both sides of the handshake are idle, and no
access takes place unless ``reg_req`` starts one. Section 3.2 of *Clone engine:
ports and registers* gives what is seen at the ports.

5.4 Minimum reset lengths
-------------------------

The minimum low times are 5 ``clk_core`` cycles for ``rst_core_n`` and 4
``clk_reg`` cycles for ``rst_reg_n``, with the domain's clock running. They are
derived from the sequence below, which is the same in both domains. It is given
with the core domain's names, and ``reg_run`` and ``reg_rst`` take their places
in the register domain. Edge E is the first rising edge that surely samples the
pin low, and edge R the first that surely samples it high.

==== ================================== ==== ==================================
Edge After the pin falls                Edge After the pin rises
==== ================================== ==== ==================================
E    First synchronizer flop low        R    First synchronizer flop high
E+1  ``core_run`` low, port gates shut  R+1  ``core_run`` high, port gates open
E+2  ``core_rst`` high                  R+2  Last edge in reset, ``core_rst``
                                             low
E+3  Every control flip-flop takes      R+3  First edge of normal operation
     its reset value
==== ================================== ==== ==================================

In the register domain the port starts no access after E+1, because a start
needs ``reg_run`` high in the cycle before the edge at which it starts, and
``reg_run`` falls at E+1. A request first sampled at E starts at E+1 and is
cut by the reset, and the register file may still perform it. The port
samples the access fields at the same edge as ``reg_req``, so a request that
is still high after the reset starts once, after R+2, with its own fields.

The gates reopen one cycle before the domain leaves reset. No transfer can take
place at R+2, because the valids and readies behind the gates already hold
their reset value of 0, provided E+3 is no later than R+1. The pin must
therefore be sampled low at two edges at least. Either the first or the last
edge of a low pulse can fall in the synchronizer's metastable window, and a
pulse of N cycles gives N-1 sure samples. Three cycles are the least that works
in either domain.

Five ``clk_core`` cycles give four sure samples, which keep the pin low until
every core control flip-flop has taken its reset value (E+3). This is the
length that the fabric is also assumed to need, since it resets on the same pin
through a synchronizer of its own. Four ``clk_reg`` cycles give three sure
samples, one more than the least.

The other things that a reset must clear need no more time:

- Pipelines. The synchronous reset reaches every stage at one edge, and no
  pipeline needs draining. SRAM contents are not cleared, because the valid
  bits are flip-flops. An SRAM access launched in the cycle before E+3 is
  harmless for the same reason.
- Clocks. Control flip-flops see every edge during reset (section 5.2). The
  synchronizers of the register crossing have no reset and keep tracking the
  other side, so they hold the current level when their domain leaves reset.
- Handshakes. The port gates are shut for at least two edges before the first
  reset edge. The AXI4 link is cleared on both sides by the shared pin. The
  register handshake is a four-phase exchange in which each side waits for the
  other's level to fall. After a core reset the register file ignores the
  request level for 15 cycles, which covers the three ``clk_reg`` cycles that
  the port may take to drop a request that was already answered. A stale
  request therefore never starts an access, whatever the reset's length.

6 Timing budgets
================

6.1 Logic per cycle
-------------------

The budget for logic and wire in one cycle at the slow corner is derived below.
The flip-flop figure is a scan flip-flop's clock-to-output plus setup at
typical slews and loads.

=================================================== =========== ===========
Term                                                850 MHz     880 MHz
=================================================== =========== ===========
Period                                              1,176 ps    1,136 ps
Setup uncertainty                                   35 ps       34 ps
Scan flip-flop clock-to-output and setup            145 ps      145 ps
5% derate on data and clock paths                   about 60 ps about 58 ps
Logic and wire                                      about 930   about 900
=================================================== =========== ===========

About 930 ps holds roughly 20 levels of simple gates at the slow corner. The
RTL is frozen for the faster revision, and every stage is written to the 930 ps
budget with the margin of section 11 in view. SRAM timing comes from
typical-only models derated by 10%, and every figure that rests on them is an
estimate.

6.2 Ports
---------

The port budgets are the requirements'. Each is an external delay counted from
the mean clock arrival at the registers, and what is left of the period covers
the boundary register's input buffer, wire and setup, or its clock-to-output
and wire.

============================ ================= ========= ========= ========= =========
Port group                   External delay    Outside   Inside    Outside   Inside
                                               850 MHz   850 MHz   880 MHz   880 MHz
============================ ================= ========= ========= ========= =========
``clone_req_*``,             40% of period     470       706       454       682
``clone_cpl_*``
``axi_*``                    50% of period     588       588       568       568
``copy_*``                   45% of period     529       647       511       625
``reg_*``                    2.25 ns           2,250     2,750     2,250     2,750
``scan_*``                   50% of 10 ns      5,000     5,000     5,000     5,000
============================ ================= ========= ========= ========= =========

All figures in the table are in picoseconds. Every port is driven by a
``BUFx4_ASAP7_75t_R``. The loads are 10 fF on ``axi_*`` and 5 fF elsewhere. The
uncertainty is 35 ps for setup (34 ps in the faster revision) and 8 ps for
hold in every mode. The plan's target is that
every port register lies within 30 ps of the mean clock arrival at every
corner, and the tree does not meet it. On run K sign-off reads the port
registers at most 18.8 ps from the mean (its own bar is 58.8 ps at 850 MHz
and 56.8 ps at 880 MHz), and the project's target check reads a spread of
37.6 ps at the slow corner (25.5 ps at the fast one). The miss is listed as
open. The 880 MHz revision keeps the base revision's tree, so both
revisions carry it.

6.3 Fixed paths and long routes
-------------------------------

The same-line loop (forward select and 16-bit saturating increment in B4)
closes in one cycle, because back-to-back updates of one line complete at one
per cycle. The walker's 40-bit overlap compare in W2 is the next path. A lane
or return crossing of the macro field is about 150 um and runs register to
register, through repeaters on M5 and M6 between the macros.

6.4 Clock crossing
------------------

Only ``xfer_req`` (into ``clk_core``) and ``xfer_ack`` (into ``clk_reg``) are
synchronized. The address, write data and read data are held stable by their
sender from before the level changes until the handshake ends, and the receiver
samples them at least two of its own edges after the level reaches its first
synchronizer flop. Every path between the domains is bounded by a maximum delay
of one ``clk_core`` period with clock latency ignored, which leaves a full
cycle before the sampling edge.

7 Floorplan
===========

The scripts that build the floorplan, the pins and the power grid from these
figures are described in *Clone engine: implementation flow*.

7.1 Outline
-----------

The outline is derived below from the estimate of section 2. At RTL freeze it
is set again by the same method from the synthesized netlist, with every
flip-flop counted as its scan replacement, and is then fixed for both
revisions.

=================================================== ===================
Item                                                Area (um2)
=================================================== ===================
25,700 scan flip-flops at 0.3645 um2 (``SDFHx1``)   9,368
35,400 other cells at about 0.07 um2                2,478
Standard cells                                      11,846
21 macros                                           16,700
Cells and macros                                    28,546
Core at 52% utilization                             54,900
=================================================== ===================

The average of 0.07 um2 for logic cells lies between a two-input NAND (0.058
um2) and an AOI22 (0.087 um2). At 1.5:1 the core is about 287 um wide and 191
um tall. The width is then rounded to whole columns and channels and the height
to whole groups of rows. The die adds 2.16 um on each side, which keeps the
core on the row and M4 grids, and is about 291 x 195 um. With 6 banks the same
method gives about 9,800 um2 of cells, 13,169 um2 of macros and a core near 257
x 172 um.

At RTL freeze (commit 460d63f) the same method, applied to the synthesized
netlist with six banks, gave 24,642 um2 of scan-inserted cells and 13,169 um2
of macros. The core is therefore 330.318 x 220.320 um (72,776 um2, 1.50:1)
and the die 334.638 x 224.640 um, with bank channels of 76.626 um and a north
band of 112.704 um. These figures hold for both revisions.

7.2 Bank columns and channels
-----------------------------

The banks stand along the south edge, which has no ports, as eight columns.
Each column is a data SRAM on the core edge with its tag SRAM above it and 2 um
between them, 107.6 um tall and 16.72 um wide. The macros' pins lie on one long
edge, and the columns form four mirrored pairs (``MY`` on the west side, ``R0``
on the east side) with their pins facing a channel that holds both banks'
logic. Channel 0 serves banks 0 and 1, and so on from west to east. Adjacent
pairs stand back to back, 0.02 um apart because each column is rounded up to
16.74 um of whole sites, which leaves no sliver rows between them.

The channel width is (287 - 8 x 16.74) / 4, about 38.3 um, of which 34.3 um are
rows after a 2 um halo at each macro. A channel has about 3,690 um2 of rows.
Two banks with their tables need about 2,040 um2 of cells, which is 55% of
that. The target is at most 65% after placement, which leaves room for
repeaters, hold buffers and the ECO of the faster revision.

With 6 banks the three channels are about 52 um wide. With 7 banks the eastmost
column stands alone and has a channel on its west side.

7.3 Band
--------

The band above the columns is about 84 um tall and runs the full width. It
holds the other units in data-flow order. The intake and the register port and
file sit at the west edge, and the walker with its three SRAMs in the
north-west corner. The crossbar and the commit unit sit at the center above the
channels, the AXI4 master at the north center, and the copy queue at the east
edge. The band's cells (about 3,700 um2) fill it to about 18%. The remaining
area carries the lane buses, the return paths and the write-back gather, with
their repeaters, and keeps the ports' wiring short.

7.4 Pins
--------

The pins are placed on the band's part of each edge, on the layers below. The
counts are for 8 banks and do not change with the bank count.

=========== ===== ================================================= =============
Edge        Pins  Ports                                             Layers
=========== ===== ================================================= =============
West        258   ``clone_req_*``, ``clone_cpl_*``, ``reg_*``,      M4
                  ``clk_core``, ``clk_reg``, ``rst_core_n``,
                  ``rst_reg_n``, ``scan_en``, ``scan_in``
North       416   ``axi_*``, centered above the AXI4 master         M5
East        146   ``copy_*``, ``scan_out``                          M4
=========== ===== ================================================= =============

The west and east pins span the band's height less a small margin at each end,
with ``clk_core`` at the middle of the west span. The AXI4 pins take four M5
tracks each, about 80 um centered on the north edge. No pin is placed on M7, on
which a third of the tracks are not the block's.

7.5 Routing layers and the reserved M7 tracks
---------------------------------------------

Signals route on M2 to M7, M1 is left to the cells, and M8 and M9 carry power
only. The top keeps every third M7 track over the block for the flash-channel
buses that cross it from north to south. M7 runs vertically on a 0.064 um pitch
with its first track 0.016 um from the block's west edge. Tracks 0, 3, 6 and so
on (at 0.016 + 0.192k um) are reserved, about 1,495 of them over 287 um. Each
reserved track carries a routing blockage of its wire width, and no block
shape, power included, lies on it. The tracks on either side stay usable,
because a minimum-width wire on them keeps the minimum spacing of 0.032 um to a
wire on the reserved track.

The block keeps two thirds of M7, and the long lane and return routes fall to
M5 and M6 between the macros, as the requirements foresee.

8 Power grid
============

8.1 Grid
--------

The grid is built from the layers below. The bumps of the chip feed M9 directly
over the block, and the block's supply pins are its M9 straps.

====== ========== ============================================================
Layer  Direction  Straps
====== ========== ============================================================
M1, M2 horizontal Rails along the rows, 0.018 um
M4     horizontal Supply pins of the macros, joined by the M5 straps
M5     vertical   0.12 um, 5.4 um pitch per pair, over the core and the macros
M6     horizontal 0.288 um, 5.4 um pitch per pair
M7     vertical   0.032 um on the block's own tracks, one of each net every
                  3.84 um
M8     horizontal 1.6 um, one of each net every 10 um, VSS 5 um from VDD
M9     vertical   1.6 um, one of each net every 10 um, VSS 5 um from VDD
====== ========== ============================================================

M7 straps cannot be wider than the minimum. Between two reserved tracks there
are 0.160 um between the reserved wires, and the next legal width of 0.160 um
needs 0.072 um of spacing on each side. M7 therefore carries single
minimum-width straps on own tracks, every twentieth period of three tracks for
each net, with VSS ten periods after VDD.

Each rail's bumps lie on a 50 um square grid, with VSS offset from VDD by 25
um, and each pad is 16 um wide. With a strap of each net every 10 um on M8 and
M9, every pad covers at least one strap of its own net, and the block needs no
alignment to the bump grid. Sign-off takes its power sources at the M9 under
each pad that lies wholly inside the outline. Until the chip fixes the bump
positions, the block assumes VDD bumps at (18 + 50i, 8 + 50j) um and VSS bumps
at (43 + 50i, 33 + 50j) um from its origin, which puts 24 VDD and 20 VSS pads
inside the estimated outline.

8.2 IR budget
-------------

The static drop on each rail is at most 3% of the supply, 21 mV at the 0.7 V of
the typical corner at which the drop is analysed. It is shared out between the
levels of the grid as below, because their drops add.

=================================================== ==========
Level                                               VDD, VSS
=================================================== ==========
M9 and M8, from the bump pads to the M7 vias        6 mV
M7 straps and the V6 and V7 stacks                  4 mV
M5 and M6 straps                                    5 mV
V2 to V4, M1 and M2 rails, macro pins               6 mV
Block total                                         21 mV
=================================================== ==========

The drop at the bumps, in the package and in the chip's wiring above M9 is not
part of these 21 mV and belongs to the chip's budget. The macros are counted at
the requirements' figures, added to what their Liberty states. They sum to 61.5
mW, of which each bank column carries 6.5 mW on the south edge, the farthest
part of the block from the north-most bumps. The grid is sized for a total of
150 mW, which leaves about 88 mW for the cells until the workload run's power
replaces the figure.

9 Clock tree and scan
=====================

9.1 Clock tree
--------------

``clk_core`` enters on the west edge and is driven to a root buffer at the
band's center. From there one trunk runs down each channel, and branches serve
the band. A channel pair clocks about 4,400 flip-flops and four SRAMs, and the
band about 8,100 flip-flops and five SRAMs. ``clk_reg`` clocks only the
register port at the west edge.

SRAM clock pins are hung on the tree one level above the flip-flops that drive
their inputs, so that they arrive about 30 ps early at the fast corner. Every
SRAM input needs 50 ps of hold, more than a scan flip-flop's clock-to-output of
36 to 50 ps at that corner, and the early clock covers the difference without a
hold buffer on each of about 2,200 SRAM inputs. SRAM outputs feed registers
directly and have the slack to absorb the early clock. The hold buffers that
remain, and those of the shift mode, are budgeted in the channels' free area.
The skew target at the port registers is 30 ps.

9.2 Clock gating
----------------

Clock gates (``clock_gate``) sit per bank pipeline, per group of in-flight
table entries and per group of walker and commit stages, on wide data registers
with a shared enable. Each gate's test enable is ``scan_en``.

9.3 Scan
--------

Scan replaces every flip-flop with ``SDFH``, which has only an inverted output,
and the chains invert. The 16 chains are listed below.

=========== ============= ============= ======================================
Chains      Clock         Flip-flops    Ports
=========== ============= ============= ======================================
0 to 14     ``clk_core``  about 1,700   ``scan_in[14:0]``, ``scan_out[14:0]``
                          each
15          ``clk_reg``   about 120     ``scan_in[15]``, ``scan_out[15]``
=========== ============= ============= ======================================

The chains are stitched by placement from west to east. A load takes about
1,700 shift cycles, 17 us at 100 MHz. The two ``reset_sync`` flip-flops are not
scan flip-flops. No chain ends on a synchronizer's first stage.

9.4 Clock plan
--------------

Runs E and E1 left the tree's structure to the tree builder, which put the
683 clock gates on a tree of their own. At the slow corner of run E1 a gate's
clock pin was reached at a median of 441 ps, its flip-flops at 528 ps and the
ungated flip-flops at 534 ps, so every gating check lost about 90 ps to the
gate and the buffers below it (*Run record: pictures of run E1*, section 5).
The plan below replaces that structure. The ``clk_core`` tree is built by the
flow's own script ahead of the tree builder, which builds only the tree of
``clk_reg``, because the builder puts clock gates on a tree apart from the
flip-flops and cannot take gates and buffers as the sinks of one balanced
tree.

The tree has the levels listed below. Level 1 is the root.

=========== ================================= ==================================
Level       Driver                            Drives
=========== ================================= ==================================
0           ``clk_core`` port                 three repeaters and the root buffer
1 to 9      trunk buffer, ``BUFx12``          two trunk buffers, or the leaves
                                              below the last split
8           trunk buffer, ``BUFx12``          also the SRAM clock buffers
10          leaf buffer, ``HB2xp67`` to       clock gates and branch buffers
            ``BUFx16f``
11          clock gate or branch buffer       its flip-flops
=========== ================================= ==================================

The trunk is a binary tree. Each split halves the gates and branch buffers at
their median across the longer side of their region, so that every leaf lies
at the same depth, and each trunk buffer stands on the line between its two
loads where a delay model gives both the same delay to their sinks (a
zero-skew merge). The model fits each cell's slow-corner Liberty delay and
transition to its load, and takes the wires at M5's values. Each level is
legalized before the level above is placed over it, because legalizing the
whole tree at the end moved its cells far enough to add 18 ps of port skew
(trial G). A trunk of one buffer per channel and band region, with nets of
100 to 200 um, does not serve. A 150 um wire on M5 alone has about 37 ps of
delay, and a first build of that shape read 111 ps of port skew at the slow
corner. Trunk nets longer than 40 um have a rule of double spacing at the
minimum width on M5 and M6, and leaf nets the default rule. Double width
broke the kit's M5 width and bend rules in run F, and is not used. Clock wires are estimated at
M5's values before routing, which give the tree latency that extraction
reads.

A clock gate drives its flip-flops directly and is placed at their center. A
gate with more than 16 flip-flops, whose flip-flops spread over more than 20 um
(the longer side of their box), or whose flip-flops and wire load it with more
than 14 fF, is cloned, and each copy takes one group of flip-flops. Groups of 32
flip-flops over 30 um, the figures first planned, do not hold. ``ICGx5``, the
strongest gate with a 2 fF clock pin, sees about 35 fF there and switches
with a transition of 87 ps at the slow corner, and a first build with gates
sized by their flip-flop count had 23,965 clock pins over 60 ps. Ungated
flip-flops are grouped in the same way under branch buffers. Gates
(``ICGx1`` to ``ICGx5``) and branch buffers (``HB2xp67``, ``HB3xp67``,
``BUFx2`` to ``BUFx6f``) are sized to a delay of 38 ps at the slow corner,
and leaf buffers so that a leaf and its gates reach the delay that 98 in 100
leaves reach with ``BUFx12``. The 683 gates of run E then become about 2,800.

The SRAM clock pins are each driven by a buffer beside the pin, fed from the
trunk level two above the leaves, so that an SRAM sees the edge a leaf and a
gate ahead of its flip-flops, about 25 ps at the fast corner (section 9.1).
The port registers of ``clk_core`` (818 by the flow's query of the ports'
fan-in and fan-out) have gates, branch buffers and leaves of their own below
the last split. A gate or branch buffer whose port registers arrive more than
8 ps before the median of all port registers at the slow corner is fed
through a delay cell sized to that median. The tree is balanced by the model
at the slow corner and checked at the fast one. The scan chains keep their
placement order. Trial G met the hold buffer target without stitching them
within each gate's group.

The targets of the tree are: port-register skew at most 30 ps at both
corners, clock slew at most 60 ps at every pin, every SRAM ahead of all its
drivers, no gating check worse than the flip-flops' own setup, and at most
5,460 hold buffers, half of run E's 10,920. The tree is judged on extracted
clock nets before signal routing, and trial G was judged on placement
estimates only (*Run record: trial G, designed clock tree*).

10 Sizes and margins
====================

10.1 Throughput
---------------

An aligned 1 MiB extent is one descriptor and eight line updates with full
masks, one for each bank. The walker issues them in two cycles of W4, half of
its issue rate at the target of one extent every four cycles. A bank needs one
SRAM read and one write for a new line, so it takes a new line every two cycles
and the same line every cycle. One extent every four cycles thus loads each
bank to half. With 6 banks two banks receive two lines of each extent, the
average load is two thirds, and the busiest bank of an extent is fully loaded.

With every line missing, an extent needs 8 fills and one eighth of a descriptor
burst (8.125 read transactions, 8.5 beats) and 8 write-backs and a quarter of a
record burst (8.25 write transactions). At 32 outstanding transactions each way
and a 64-cycle latency, the link carries 0.5 transactions a cycle each way and
allows an all-miss extent every 16.5 cycles. The banks' write-back buffers
allow fewer (section 10.4).

10.2 Crossbar credits
---------------------

The credit round trip is four cycles: the crossbar's registered decision, the
far-end register into the bank's FIFO, the credit register at the bank end and
the credit register at the crossbar end. One update a cycle to a bank needs at
least as many credits as cycles in the loop. Each bank's input FIFO has 6
entries, which allows one more register each way on the 150 um crossing without
losing the rate.

10.3 Queues and FIFOs
---------------------

The depths below follow from the rates of their neighbours.

========================== ========== ============================================
Queue                      Depth      Reason
========================== ========== ============================================
Intake                     32         One macro of 64 words, two words a request.
                                      It absorbs 64 cycles of requests at the
                                      port's full rate.
Copy queue                 32         One macro of 64 words. It sends one
                                      descriptor every two cycles.
Bank input FIFO            6          Credit loop of four cycles and two spare
                                      (section 10.2)
Hold queue, per bank       8          The updates that arrive at one every four
                                      cycles during about half a fill round
                                      trip. Beyond that, input stops and the
                                      bank runs on.
Request headers            4          Requests in the commit unit. A final
                                      completion then waits in the completion
                                      queue of 8 for its records' write
                                      responses, so requests of one extent
                                      each run at about one every 8.3 cycles.
Descriptor prefetch        4 bursts   Section 10.5
========================== ========== ============================================

10.4 Bank tables and write-back buffers
---------------------------------------

Every valid line has been updated since its fill, so every eviction writes
back. A write-back buffer holds its line from the victim read until one cycle
after the write response, about 70 cycles at 64 cycles of fabric latency. It
must keep the data until then, because a failed write-back is reported with its
data. Each bank has two buffers, which allow one eviction every 35 cycles in
each bank. With every line missing and 8 banks, that is about one extent per 35
cycles, and with 6 banks about one per 47. Four buffers per bank would reach
the link's 16.5 cycles. The requirements set no all-miss rate, and the
workload's all-miss run reports the figure reached.

The in-flight line table needs one entry for each line between B1 and its last
write, which is at most five, one per stage. A miss is held at B1 when it would
raise the entries in FILL, VICTIM and WB above 11. Five entries are always left
for hits, and a hit never waits for one. At the buffer-bound miss rate a bank
has about two fills and two write-backs outstanding, well within the 11. At the
requirements' limit of seven cycles of hit latency, seven entries would have to
be kept for hits. The fixed latency of five leaves two more for misses.

10.5 Outstanding AXI4 transactions
----------------------------------

At 64 cycles of fabric latency, 32 reads and 32 writes outstanding carry half a
transaction a cycle each way (section 10.1). On hits, a descriptor burst of
eight descriptors serves 32 cycles of walking at the target rate, and two
bursts must be in flight to cover the latency. The walker prefetches up to four
bursts ahead, which covers the target twice over and covers the walker's peak
of one extent every two cycles exactly. Records at one per extent make one
burst of four every 16 cycles, and four bursts are outstanding at that rate.
Write-backs use at most 16 of the 32 writes, two per bank.

10.6 Commit entries
-------------------

A piece holds its commit entry from W3 until it retires. On hits that is about
12 to 16 cycles: up to three cycles of W4, two registers and the FIFO in the
crossbar, the bank's entry register and six stages, and two return registers.
At one piece every four cycles that takes four entries, and small pieces at one
a cycle take 16. A miss holds its piece for a victim read and a fill round
trip, about 70 to 80 cycles. The 32 entries cover 128 cycles of walking at the
target rate, and the walk does not stop behind a single miss.

11 The 880 MHz revision
=======================

The faster revision keeps the RTL, the macro placement, the clock tree, the
power grid, the pins and the outline of the base revision. ECO rounds are
scripts on the routed base database that resize cells, swap Vt within the cap
and add buffers, and they add no flip-flops. Each round is proved equivalent to
the frozen RTL. The margins that the base revision keeps for it are listed
below.

==================================== ==================== ====================
Item                                 850 MHz revision     880 MHz revision
==================================== ==================== ====================
Period                               1,176 ps             1,136 ps
Logic and wire per cycle             about 930 ps         about 900 ps
Setup margin kept where cheap        about 40 ps          none required
SLVT share of cells                  under 15%            at most 25%
Channel density after placement      at most 65%          grows by the ECO
Instances added or moved             not limited          at most 3%, all rounds
==================================== ==================== ====================

A path that closes at 850 MHz with 40 ps of setup slack closes at 880 MHz with
1 ps to spare, because the setup uncertainty falls from 35 ps to 34 ps and the
derates act on the delays rather than the period. The ten points of SLVT share
between the base's 15% and the cap of 25% allow about 6,000 Vt swaps. At 3% of
an estimated 63,000 instances after placement, all rounds together may touch
about 1,900. Hold must stay met at the fast corner after every round, and the
SRAM clocks keep their early arrival, because the tree is frozen. The port
budgets shrink with the period as in section 6.2, and the register port's
budget does not change.
