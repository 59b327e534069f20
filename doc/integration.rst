=========================
Clone engine: integration
=========================

1 Block
=======

``clone_engine`` is delivered as one flat hardened block on ASAP7, with 17
SRAM macros and 164,433 placed cells. Its die is 334.638 x 224.640 um, and
the core stands 2.16 um inside it on every side (330.318 x 220.320 um), as
read from run K's final database. The outline, the pins and the power grid are
the same in both revisions. Signals route on M2 to M7, and M8 and M9 carry only
the power grid. The top must place the block unrotated (R0), and it routes
nothing over the block except on the reserved M7 tracks of section 7.

The neighbours are listed below.

============= ============================== ===================================
Edge          Neighbour                      Ports
============= ============================== ===================================
West          Command processor              Requests, completions, register
                                             port
West          Chip clocks, resets, test      ``clk_core``, ``clk_reg``,
              controller                     ``rst_core_n``, ``rst_reg_n``,
                                             ``scan_en``, ``scan_in``
North         Fabric router, two tiles away  AXI4 master
East          Copy DMA                       Copy descriptors
East          Test controller                ``scan_out``
============= ============================== ===================================

The ports and registers are specified in *Clone engine: ports and registers*,
and the floorplan in *Clone engine plan*, section 7.

2 Pins
======

The pins lie on the west and east edges beside the north band and near the
middle of the north edge. The south edge, along the bank columns, has none. The
groups are listed below, read from run K's final database. A span runs from the first to the last pin centre, measured along the
edge from the block's south-west corner (y on the west and east edges, x on the
north edge).

========= =========================== ===== ====== =====================
Edge      Group                       Pins  Layer  Span (um)
========= =========================== ===== ====== =====================
West      ``reg_*``                   73    M4     114.156 to 125.388
West      ``clone_cpl_*``             34    M4     114.252 to 122.124
West      ``clk_reg``                 1     M4     116.076
West      ``rst_core_n``              1     M4     124.428
West      ``rst_reg_n``               1     M4     124.524
West      ``scan_in[15:0]``           16    M4     124.620 to 199.884
West      ``clone_req_*``             130   M4     157.164 to 169.740
West      ``clk_core``                1     M4     167.052
West      ``scan_en``                 1     M4     218.124
North     ``axi_aw*``                 62    M5     127.404 to 202.572
North     ``axi_w*``                  147   M5     127.500 to 189.132
North     ``axi_ar*``                 62    M5     127.596 to 168.684
North     ``axi_b*``                  8     M5     166.572 to 192.588
North     ``axi_r*``                  137   M5     168.972 to 207.180
East      ``scan_out[15:0]``          16    M4     114.156 to 195.852
East      ``copy_*``                  130   M4     151.980 to 166.668
========= =========================== ===== ====== =====================

The west edge holds 258 pins, the north edge 416 and the east edge 146. The
groups of one edge interleave, because the pin placer ordered them within the
band after placement. Every pin is a minimum-width shape, 0.024 um wide and
0.084 um deep, on the layer given. No pin lies on M7. The exact position of
every pin is in the LEF abstract (section 10).

The supply pins are the M9 straps, 1.6 um wide over the core height, 33 of
each net. VDD straps are centred at x = 8.16 + 10k um and VSS straps at
x = 3.16 + 10k um.

3 Clocks
========

``clk_core`` runs at 850 MHz (1.176 ns), and at 880 MHz (1.136 ns) in the
faster revision. ``clk_reg`` runs at 200 MHz (5.0 ns) with no phase relation
to ``clk_core``, and the chip must declare the two clocks asynchronous. The
only crossing is the register port's, which is synchronized and constrained
inside the block, and no chip-level path crosses between the clocks through the
block. In scan shift both clocks run at 100 MHz.

3.1 Clock latency at the port registers
---------------------------------------

The clock arrival at the port registers was measured on run K's 850 MHz
revision, with its extraction (``make check-targets``, *Run record: run K*). The 880 MHz revision keeps the same tree and wires. Each corner was
read in a session of its own, with only that corner's libraries loaded, the
SPEF read back, the functional constraints and every clock propagated. The
port registers are those that a port of the group reaches through logic
alone, or that reach such a port, as in *Clone engine: implementation flow*,
section 9. The arrivals in picoseconds from the clock pin are listed below,
late at the slow corner and early at the fast corner.

================================== ===== ====== ====== ====== ====== ====== ======
Port registers                     Count Slow   Slow   Slow   Fast   Fast   Fast
                                         min    mean   max    min    mean   max
================================== ===== ====== ====== ====== ====== ====== ======
``clone_req_*``, ``clone_cpl_*``   171   534.9  550.3  565.0  283.5  290.8  300.0
``axi_*``                          512   530.0  550.1  567.6  277.0  292.6  302.5
``copy_*``                         131   538.1  546.0  557.4  285.0  288.3  297.6
``clk_reg``, ``reg_*``             74    84.8   88.1   91.7   41.8   44.2   46.9
================================== ===== ====== ====== ====== ====== ====== ======

The spread over the 813 ``clk_core`` port registers is 37.6 ps at the slow
corner and 25.5 ps at the fast corner, against the plan's target of 30 ps,
and 6.9 ps and 5.1 ps on ``clk_reg``. Sign-off's own port skew, the latest
port register against the mean arrival over 841 port registers, is 18.8 ps,
15.3 ps and 14.8 ps at the slow, typical and fast corners on run K. The
figures include the constraints' 5% derates.

The external delays of section 4 count from the mean clock arrival over all
registers of the clock. Sign-off reads it on run K at 514.6 ps (slow),
383.9 ps (typical) and 309.9 ps (fast) on ``clk_core``, and 81.9 ps, 60.0 ps
and 47.9 ps on ``clk_reg``. The top aligns the neighbours' clocks with this
mean. The spread of the port registers around it counts against the block's
own share of each port path, not against the neighbour's.

4 Port timing
=============

Every data port is registered at the boundary. The external delays below are
the specification's. Each counts from the mean clock arrival of section 3.1,
and the minimum external delay of every port is 0. An input must therefore not
change before the block's mean clock arrival, and an output does not change
before it. The delays of each revision are listed below in picoseconds.

================================== =========== ============= =============
Item                               Clock       850 MHz       880 MHz
================================== =========== ============= =============
``clk_core`` period                            1,176         1,136
``clone_req_*``, ``clone_cpl_*``   clk_core    470.4 (40%)   454.4 (40%)
``axi_*``                          clk_core    588.0 (50%)   568.0 (50%)
``copy_*``                         clk_core    529.2 (45%)   511.2 (45%)
``reg_*``                          clk_reg     2,250         2,250
``rst_core_n``                     clk_core    588.0 (50%)   568.0 (50%)
``rst_reg_n``                      clk_reg     2,500 (50%)   2,500 (50%)
``scan_*``, shift mode at 10 ns    both        5,000 (50%)   5,000 (50%)
Setup uncertainty                              35            34
Hold uncertainty                               8             8
================================== =========== ============= =============

The two resets are asynchronous. Each path from a reset pin is bounded to one
period of its own clock from the pin and has no hold check. In shift mode
``scan_en`` is timed from its external delay into every scan flip-flop's SE
pin and every clock gate, bounded to one shift period from the pin. On run
K's 850 MHz revision sign-off reads its worst setup slack as +3,483.3 ps at
the slow corner. With the target check's extraction, ``make
scan-enable-timing`` reads +3,483.6 ps setup and +72.1 ps hold on
``clk_core``. Its paths into the ``clk_reg``
flops of the register chain have no hold check, as every path between the
two clocks.

The block is timed with a ``BUFx4_ASAP7_75t_R`` driving every input, clocks
included, 10 fF on every ``axi_*`` output (the wire to the first repeater
toward the fabric router) and 5 fF on every other output. A different driver
or load must be timed at the top with the block's views.

5 Resets and the register port
==============================

Both resets are asynchronous and active low, and may assert and release at any
time, alone or together. Each passes two flip-flops into its own domain, on
both edges. With the domain's clock running, ``rst_core_n`` must stay low for
at least 5 ``clk_core`` cycles and ``rst_reg_n`` for at least 4 ``clk_reg``
cycles. What each reset clears and the edges at which the ports change are
given in *Clone engine: ports and registers*, section 3.2, and the derivation of
the lengths in *Clone engine plan*, section 5.4.

5.1 Core reset and the AXI4 link
--------------------------------

``rst_core_n`` is also ARESETn of the AXI4 link. The chip must connect the
fabric router's reset for this link to the same net, and hold it low for the
fabric's own minimum if that is longer than 5 cycles. The engine's AXI4 valids
and readies fall as soon as the pin falls, through the asynchronous clear of
the reset synchronizer and one gate, and the constraints bound that path to one
``clk_core`` period. On release the AXI4 gates open at the second or third
rising edge after the pin rises, and no AXI4 valid rises before the fourth. The
fabric must have left reset by then, or keep its readies low until it has.
Transactions outstanding at the reset are abandoned on both ends.

At power-up the port flip-flops start unknown, so with the reset pin low the
neighbours must take no transfer at the first two rising edges of each clock.

``clone_req_ready``, ``clone_cpl_valid`` and ``copy_valid`` change only on a
rising edge of ``clk_core``. They fall at the second edge after the pin falls,
and may rise again from the second or third edge after it rises. A completion
or copy descriptor that is offered when the reset asserts is withdrawn without
a transfer, and the command processor and the copy DMA must accept that valid
falling. A request offered during the reset is not taken and stays with the
command processor.

A core reset alone abandons every request, line update, cached line and
descriptor, every AXI4 transaction, the registers and the sequence number.
Increments still held in the bank caches are lost, so the software must write
FLUSH and wait for FLUSH_BUSY to fall before ``rst_core_n`` is asserted. The
register port is not reset. An access that the core reset cut takes place
about 15 ``clk_core`` cycles after the core leaves reset, against the
registers' reset values, and then completes.

5.2 Register port reset and handshake
-------------------------------------

``rst_reg_n`` alone returns the register port to idle. The access that it cut
gets no ``reg_ack``. If its request had already reached the core domain the
access still takes place there, so the register master treats a cut write as
possibly done and repeats it. The registers and the rest of the engine are not
affected.

An access starts when ``reg_req`` rises, or in the cycle after a ``reg_ack``
while ``reg_req`` stays high. ``reg_write``, ``reg_addr`` and ``reg_wdata``
must stay unchanged until the cycle in which ``reg_ack`` is high, and
``reg_rdata`` is valid in that cycle. ``reg_req`` must not fall before
``reg_ack`` except through ``rst_reg_n``. Inside the block the access crosses
into ``clk_core`` as a four-phase exchange of a request and an acknowledge
level, each through a two-flop synchronizer. ``reg_ack`` is high within seven
``clk_reg`` cycles of the start of the access, unless a reset of either domain
cuts or delays it, and the latency varies with the phase of the two clocks, so
the register master must not assume a fixed latency. The port is
specified in *Clone engine: ports and registers*, section 2.5.

6 Power
=======

6.1 Bumps and supply hook-up
----------------------------

The block has one supply pair, VDD and VSS, at 0.7 V nominal. The chip's bumps
feed the block's M9 straps directly over the block. The block's IR analysis
assumed the bump pattern below, with every pad connected only to the straps of
its own net.

- Each rail's bumps lie on a 50 um square grid, and the VSS grid is offset from
  the VDD grid by 25 um in x and in y.
- VDD bumps sit at (18 + 50i, 8 + 50j) um and VSS bumps at (43 + 50i, 33 + 50j)
  um from the block's origin, with 16 um pads.
- The supply points are on M9, on each strap of the pad's net under every pad
  that lies wholly inside the outline, at the pad's centre and 6 um to either
  side along the strap where the strap runs.

On the block's outline that gives 35 VDD and 24 VSS pads, with 98 VDD and 72 VSS
supply points. With a strap of each net every 10 um, a 16 um pad covers at
least one strap of its own net wherever the bump grid falls, so the block needs
no alignment to it. The chip repeats the analysis with its own bump positions.

6.2 IR drop and power
---------------------

The specification's limit is a static drop of 3% on each rail (21 mV at 0.7 V)
from the M9 under the pads to every cell and macro pin. It is the block's part
of the chip's supply budget. The drop in the package, at the bumps and in any
chip wiring above M9 belongs to the chip's part. The sign-off figures of run
K at the typical corner are listed below for both revisions.

========================== ============ ============ ====================================
Figure                     850 MHz      880 MHz      Limit
========================== ============ ============ ====================================
Static drop, VDD           2.13%        2.18%        3%
Static drop, VSS           2.82%        2.89%        3%
Power on the workload      122.8 mW     124.7 mW     None, the grid is sized for 150 mW
Power in the macros        94.3 mW      95.9 mW      None
Leakage of the cells       not read     0.072 mW     None
========================== ============ ============ ====================================

The 880 MHz revision's power is that of its own workload run at 1.136 ns.
The figures rest on the macro powers below and on SRAM models with typical
views only, so they are estimates. The cells' leakage was read by ``make
power-report`` on the 880 MHz revision alone.

The worst drop of both rails lies at ``u_intake.u_queue.u_macro``, the
intake queue at the west end of the north band. The VSS drop of the 880 MHz
revision is 0.11 points (0.7 mV) below the limit, so a bump pattern that
puts fewer VSS pads over the block than the assumed one, or puts them
farther from that macro, can exceed it.

The analysis counts each macro at the figures below, added to what its Liberty
states.

===================== ======= ======== ===========
Macro                 Count   mW each  mW
===================== ======= ======== ===========
``fakeram_256x128``   6       4.0      24.0
``fakeram_256x64``    3       2.5      7.5
``fakeram7_128x64``   6       2.5      15.0
``fakeregfile_64x64`` 2       1.0      2.0
Total                 17               48.5
===================== ======= ======== ===========

7 Reserved M7 tracks and flash-channel routes
=============================================

7.1 Reserved tracks
-------------------

M7 is vertical, with a pitch of 0.064 um and its first track 0.016 um from the
block's west edge, which gives 5,229 tracks over the die. Every third track is
reserved for the top, starting with the first, at x = 0.016 + 0.192k um for k
= 0 to 1,742. Run K's target check counts 1,743 reserved tracks, each with a
routing blockage 0.032 um wide over the full die height, and no wire, via,
supply strap or pin of the block within 0.048 um of a track's centre. The
block's own M7 wires, signal and power, may lie on the tracks on either side at
the minimum spacing of 0.032 um. Its M7 supply straps are single
minimum-width wires on its own tracks, one of each net every 3.84 um, and its
M6 and M8 straps lie below and above the reserved tracks.

The chip must place the block so that these tracks coincide with its own M7
tracks, that is with the block's west edge on a 0.192 um step of the chip's M7
grid. The alignment must be exact, whereas the bumps need none (section 6.1).
A mirror about the vertical axis moves the tracks off the chip's grid, because
the die width is not a whole number of M7 pitches.

7.2 Flash-channel routes
------------------------

The top runs its flash-channel buses across the block from north to south on
the reserved tracks. On each reserved track it may route one minimum-width M7
wire over the full die height. It must not route on the block's own M7 tracks,
on any other layer over the block, or with a wider wire, and it must not place
a via to M6 or M8 inside the outline. The bump connections of section 6.1 are
the only other shapes of the top over the block. No cell of the top can stand
inside the outline, so each bus crosses the 224.640 um height without a
repeater.

The top must not expect shielding. The tracks beside each bus may carry the
block's signal and clock wires and its M7 supply straps at minimum spacing. The
block's timing is signed off without the bus wires, and the coupling between
the buses and the block's wires is left to the chip's timing and
signal-integrity analysis, with the block's SPEF and the chip's bus wires.

8 Scan
======

The block has 16 scan chains, 15 on ``clk_core`` and one (bit 15) on
``clk_reg``. They enter on ``scan_in[15:0]`` at the west edge and leave on
``scan_out[15:0]`` at the east edge. Each chain inverts, because the scan
flip-flops have only an inverted output. In shift mode ``scan_en`` is high,
both clocks run at 100 MHz and both resets are held high. In functional mode
the chip holds ``scan_en`` low. The two flip-flops of the AXI4 reset
synchronizer are on no chain.

9 The two revisions
===================

The 880 MHz revision is made from the 850 MHz revision's final database by
timing ECO rounds only. What differs is listed below.

=============================== ========================= =========================
Item                            850 MHz revision          880 MHz revision
=============================== ========================= =========================
``clk_core`` period             1.176 ns                  1.136 ns
``clk_core`` port budgets       Section 4, 850 MHz        Section 4, 880 MHz
Setup uncertainty               35 ps                     34 ps
Hold uncertainty                8 ps                      8 ps
Instances added or changed      Not limited               At most 3%, all rounds
SLVT share of cells             Under 15%                 At most 25%
=============================== ========================= =========================

The ECO rounds may resize cells, swap their Vt within the SLVT cap and add
buffers, and they add no flip-flop. Run K's revision has three rounds on
run K's base database: a threshold round that swaps 25 cells to SLVT, a
recovery round that takes 53,134 cells with setup slack to slower flavors
(*Run record: power recovery of the 880 MHz revision*), and a last threshold
round that found no path to mend (*Run record: run K*, section 4). None
adds, moves or reroutes anything, so its LEF abstract, netlist connections
and wires equal the base revision's, and only its Liberty, SPEF, GDS implant
layers and netlist cell names differ. Sign-off reads its port skew at 18.8
ps, within the 880 MHz bar of 56.8 ps. The RTL and the logic are frozen, and
every round is proved equivalent to the frozen RTL. The macros and their
placement, the clock tree, the power grid, the pins and their order, and the
outline are frozen too. The top therefore keeps the same LEF abstract, pin
connections, bump hook-up, reserved tracks and clock balancing for both
revisions, and takes the other views of section 10 anew. ``clk_reg``, the register port budget and the scan timing do not
change.

10 Hand-off views
=================

The block is delivered with the views below, one set for each revision.
``make views`` writes them.

======================= ======================================================
View                    Content
======================= ======================================================
GDS                     The block's layout, for the chip's merge and checks
LEF abstract            Outline, pins and supply pins
Liberty                 Timing model of the ports at the slow, typical and
                        fast corners
Netlist                 The final Verilog netlist, for flat timing and gate
                        simulation
SPEF                    The extracted parasitics of the final database
SDC                     The constraints of each mode, ``func`` and ``shift``
======================= ======================================================
