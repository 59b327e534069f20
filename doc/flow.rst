====================================
Clone engine: implementation flow
====================================

1 Design flow
=============

``clone_engine`` is implemented flat on ASAP7 with OpenROAD-flow-scripts (ORFS,
installed under ``$FLOW_HOME``). The project's own Tcl files in ``flow/`` set
the outline, place the macros and pins, build the power grid, replace the flops
by scan flops and stitch the chains. ``flow/config.mk`` hands them to ORFS by
its hook variables, and ``flow/flow.mk`` drives the stages from the top
``Makefile``. Results are written to ``build/flow/results/asap7/clone_engine/base/``,
with one database after each step.

The stages and their make targets are listed below.

============== ======================== ==============================================
Target         ORFS steps               Project files
============== ======================== ==============================================
``synth``      ``1_1``, ``1_2``, then   The RTL of ``design.json``, ``flow.sdc``,
               ``1_synth``              then ``scripts/cell_count.py``
``floorplan``  ``2_1`` to ``2_4``       ``outline.tcl``, ``scan.tcl``,
                                        ``floorplan.tcl``, ``pdn.tcl``,
                                        ``reserve.tcl``
``place``      ``3_1`` to ``3_5``       ``place.tcl``, ``pins.tcl``
``cts``        ``4_1``                  ``clock.tcl``, ``repair.tcl``,
                                        ``balance.tcl``
``route``      ``5_1`` to ``5_3``       The Routing section of ``config.mk``
``eco``        ``5_4_eco``, writes      ``eco.tcl``
               ``5_route``
``final``      ``6_1`` to ``6_report``,
               then the GDS
============== ======================== ==============================================

A stage reruns when the content of its inputs changes, never because of a file
date. Each stage leaves a stamp in ``build/flow/stamps/`` named by a hash of its
scripts, of its own section of ``config.mk`` and of the stamp of the stage
before it, so a change reruns the changed stage and every stage after it. The
constraints have a stamp of their own between Yosys and the floorplan, because
ORFS reads the SDC once after synthesis and writes it out whole: a change of
``constraints/func.sdc`` reruns that short step, not Yosys.
ORFS runs pinned to ``FLOW_CPUS`` (``0`` to ``NUM_CORES - 1`` unless set), with
``NUM_CORES`` threads, 8 at most.

2 Constraints
=============

``constraints/func.sdc`` and ``constraints/shift.sdc`` hold the two modes in
picoseconds and femtofarads. The clocks of each mode are listed below.

========== ============ ============ =============================================
Clock      ``func``     ``shift``    Source
========== ============ ============ =============================================
clk_core   1,176 ps     10,000 ps    ``clk_core`` port
clk_reg    5,000 ps     10,000 ps    ``clk_reg`` port, no phase relation to
                                     clk_core
========== ============ ============ =============================================

Both modes have 35 ps of setup and 8 ps of hold uncertainty, 5% early and late
derates on cells and nets, and 10% on the SRAM macros, whose views are typical
only. Every input is driven by ``BUFx4_ASAP7_75t_R``. Outputs carry 10 fF on
``axi_*`` and 5 fF elsewhere. ``scan_en`` is held at 0 in ``func`` and at 1 in
``shift``.

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``), with a minimum of 0. Their
maxima are listed below.

======================================== ============= =============
Ports                                    ``func``      ``shift``
======================================== ============= =============
``clone_req_*``, ``clone_cpl_*``         470.4 ps      5,000 ps
``axi_*``                                588 ps        5,000 ps
``copy_*``                               529.2 ps      5,000 ps
``reg_*`` (clk_reg)                      2,250 ps      5,000 ps
``scan_en``, ``scan_in[14:0]``,          588 ps        5,000 ps
``scan_out[14:0]``
``scan_in[15]``, ``scan_out[15]``        2,500 ps      5,000 ps
(clk_reg)
======================================== ============= =============

Every path between the two clocks is bounded to 1,176 ps by ``set_max_delay
-ignore_clock_latency`` and has no hold check. The only crossing is the
register port handshake, whose request and acknowledge pass two-flop
synchronizers while address and data are held stable. ``scan_en`` is timed
against clk_core, so in the flow its paths to clk_reg flops fall under the same
bound.

``rst_core_n`` and ``rst_reg_n`` carry an input delay of half a period of their
own clock, and each is bounded to one period of that clock from the pin
(1,176 ps and 5,000 ps in ``func``, 10,000 ps in ``shift``), with no hold
check. The bound keeps the clock latency, because after the tree the input
delay counts from the mean clock arrival at the registers. With
``-ignore_clock_latency`` the first trial missed it by 126 ps after the tree.
Without the input delay, OpenSTA times the bound but ``check_setup`` still
lists the first stage of each reset synchronizer as an unconstrained endpoint.

The flow reads ``flow/flow.sdc``, which is ``func.sdc`` with the case analysis
on ``scan_en`` removed, so that repair also sees the shift paths and their hold
times. There ``scan_en`` itself gets one shift period (``set_max_delay 10000``),
since it changes only between shift and capture. After the clock tree the flow reads it again with ``clock_tree_built``
set, so that the port delays take the reference pin nearest the mean arrival.

3 Synthesis
===========

Yosys reads the RTL through ``read_slang`` and maps to three Vt flavours, LVT,
RVT and SLVT, at the slow corner (``CORNER = WC``). LVT comes first and so
gives the flops and clock buffers. The stock adder map is left out
(``ADDER_MAP_FILE`` empty), ABC maps once at the end (``SYNTH_ARGS = -noabc``)
with the speed script at 1,176 ps, and ``DFFHQx4`` is barred
(``DONT_USE_CELLS`` on ORFS's command line, since the platform sets the
variable itself) so that every flop maps to a DFFHQN with a scan twin. Clock
gates are the RTL's ``clock_gate`` instances (``ICGx1_ASAP7_75t_R``). From the
floorplan on, timing and repair use the slow and fast corners
(``CORNERS = slow fast``), with the SRAMs' typical views in both.

``scripts/cell_count.py`` synthesizes the canonicalized RTL of the last run
again with its hierarchy kept and writes the cells and flops of each unit, the
totals at 6, 7 and 8 banks and the Vt mix of the flow's netlist to
``build/flow/reports/asap7/clone_engine/base/cell_count.txt``.

4 Floorplan
===========

4.1 Outline
-----------

``flow/outline.tcl`` sets the die before ORFS initializes the floorplan. The
core holds the synthesized cells, each flop counted at the area of its SDFH
twin, and the macros at 52% utilization, as a rectangle of about 1.5:1. Its
width is made of whole bank columns and channels,

  W = n x 16.74 um + ceil(n / 2) x C,

where n is the number of banks and C the channel width rounded to whole sites,
and its height is rounded to 2.16 um, where rows and M4 tracks line up. The
core stands 2.16 um inside the die on every side. The outline, channel width
and utilization are printed in the floorplan log.

4.2 Macros
----------

``flow/floorplan.tcl`` finds every macro by its master and instance name and
places it with ``place_macro -exact``. The placement is listed below.

=================================== ========= ============================================
Macros                              Orient.   Place
=================================== ========= ============================================
Bank data, ``fakeram_256x128``      MY, R0    South core edge, column ``2p`` MY and
                                              ``2p + 1`` R0 for channel ``p``
Bank tag, ``fakeram7_128x64``       as data   2.016 um above its data SRAM
Walker, ``fakeram_256x64`` (3)      MY        North core edge from 34.56 um, 12.96 um of
                                              logic east of each
Intake queue, ``fakeregfile_64x64`` MY        10.8 um from the west core edge, middle of
                                              the north band
Copy queue, ``fakeregfile_64x64``   R0        10.8 um from the east core edge, middle of
                                              the north band
=================================== ========= ============================================

The SRAMs have all their pins on one short edge, so each pair of bank columns
faces one channel, which holds both banks' logic. Back-to-back columns stand
0.02 um apart, which leaves no row between them. Rows are cut 2 um around every
macro (``MACRO_ROWS_HALO_X`` and ``_Y``), which keeps cells off the pin edges.

4.3 Pins
--------

``flow/pins.tcl`` constrains the pins to the north band's part of each edge,
4.32 um clear of the band's ends, and ORFS's pin placer orders them within
those spans after global placement. ``clk_core`` sits at the middle of the west
span. Horizontal pins are on M4 and vertical ones on M5.

========= ======================================================================
Edge      Ports
========= ======================================================================
West      ``clone_req_*``, ``clone_cpl_*``, ``reg_*``, ``clk_core``, ``clk_reg``,
          ``rst_core_n``, ``rst_reg_n``, ``scan_en``, ``scan_in[15:0]``
North     ``axi_*``, centred, 0.192 um a pin
East      ``copy_*``, ``scan_out[15:0]``
========= ======================================================================

4.4 Reserved M7 tracks
----------------------

Signals route on M2 to M7. The top routes flash-channel buses across the block
on every third M7 track, starting with the first track of the grid (x = 0.016
um, pitch 0.064 um). ``flow/reserve.tcl`` puts a routing blockage of one wire's
width (0.032 um) over the full die height on each of those tracks, and no shape
of the block, power included, is placed on them. It runs after the power grid,
because pdngen keeps a wide margin from any blockage and drops every M7 strap
when the blockages exist first.

5 Power grid
============

``flow/pdn.tcl`` builds one grid for VDD and VSS, listed below from the rails
up. The block's supply pins are its M9 straps.

====== ============ ========= ========== ==========================================
Layer  Width        Pitch     VDD to VSS Use
====== ============ ========= ========== ==========================================
M1, M2 0.018 um     0.54 um   0.27 um    Row rails
M5     0.12 um      5.4 um    0.072 um   Straps over the core and every SRAM, joined
                                         to the SRAMs' M4 supply pins
M6     0.288 um     5.4 um    0.096 um   Straps
M7     0.032 um     3.84 um   1.92 um    One wire on a free track, snapped to
                                         the track grid
M8     1.6 um       10 um     5 um       Top mesh
M9     1.6 um       10 um     5 um       Top mesh and supply pins
====== ============ ========= ========== ==========================================

The M8 and M9 straps repeat every 10 um for each net, with VSS 5 um after
VDD. Bumps of one rail on a 50 um grid, and those of the other rail 25 um away,
then each land on a strap of their own net. Vias above M6 take cut pitches of
0.08 um (V6, V7) and 0.114 um (V8), which the cut spacing rules need.

6 Scan
======

``flow/scan.tcl`` runs at the end of the ORFS floorplan step. It replaces each
DFFHQN by the SDFH of the same drive and Vt, under the same instance name, with
SE on ``scan_en`` and SI on the D net. Only the two DFFASRHQNx1 flops of
``reset_sync`` keep no scan. SDFH has only QN, so the chains invert at every
stage.

``flow/place.tcl`` stitches the chains after the first global placement. Each
flop is assigned to its clock by tracing its clock pin back through clock
gates and buffers to a port. The clk_core flops are cut into 15 bands of equal
count from south to north, and the clk_reg flops form one chain. Each chain runs
from west to east in columns 2.16 um wide, up and down alternately, from
``scan_in[k]`` on the west edge to ``scan_out[k]`` on the east edge, with
``k = 15`` for clk_reg. A chain that would end on the first stage of a
synchronizer (``meta`` in ``sync_2ff``) swaps its last two flops.

7 Placement and clock tree
==========================

Global placement runs at a target density of 0.60, timing and routability
driven, before and after the pins are placed. Detailed placement follows
repair of slew, capacitance and fanout. ``flow/connect.tcl`` runs
``global_connect`` after each of these steps, because ORFS leaves the supply
pins of added buffers open until its final report. The stock metrics reports
are skipped (``SKIP_REPORT_METRICS``), since they took ten minutes a step on
the first netlist.

Before the clock tree ``flow/clock.tcl`` takes the SRAM clock pins off their
nets, so that the tree builder balances only flops and clock gates. After it
``flow/repair.tcl`` gives each SRAM clock pin a buffer of its own. The buffer
is a copy of the tree buffer that feeds the leaf buffer nearest to the SRAM's
clock pin, driven from the same net and placed just outside the macro edge
nearest to the pin, so the SRAM sees the edge about one buffer level before
the flops around it. Placed beside the tree node instead, a buffer drove up to
34 fF of wire to the pin with a slew of 95 ps at the fast corner. The first trial hung the SRAM
pins straight on those nets instead. The long wire to each pin then slowed
every leaf on the net, up to 137 ps at the fast corner, and hold repair needed
17,449 buffers. The script then reads ``flow.sdc`` again against the built tree
and repairs setup and hold at both corners (``SKIP_CTS_REPAIR_TIMING = 1``),
followed by a second pass on hold alone, since the first stops with hold
missed (RSZ-0064). Hold repair may use the delay cells ``HB1xp67`` to
``HB4xp67``, which the platform bars with every other xp cell. ``HB2xp67``
gives about twice the fast-corner delay of a ``BUFx2`` in the same area, so
fewer buffers reach the router.

Between the constraints and the repair, ``flow/balance.tcl`` moves late clock
pins one tree level up, to the net that feeds their tree buffer. A port
register of ``clk_core`` that arrives more than 10 ps after the median of all
port registers at the slow corner moves, or the clock gate above it where
there is one, and a move that takes any port register more than 10 ps before
the median is taken back. Each SRAM clock buffer moves up while its SRAM is
clocked less than 20 ps ahead of the earliest flop that drives it at the fast
corner, and a move that gains less than 5 ps is taken back.
The tree is built of ``BUFx12_ASAP7_75t_L``.

Wire parasitics before routing are estimated with values fitted to run E's
extraction (``flow/setup.tcl``, ``runs/correlation_run_e.rst``). Signal wires
take 60 ohm/um and 0.188 fF/um, vias included, in place of the platform's
layer values, which read the tree stage 53 ps optimistic on the 260 worst
endpoints. Clock wires keep M5's values (``set_wire_rc -clock -layer M5``),
which give the tree latency that extraction reads, although three quarters of
the clock wire lies on M2 to M4. The fitted estimate still reads 38 ps
optimistic at the 95th percentile, so setup after the tree is repaired with a
margin of 40 ps (``SETUP_SLACK_MARGIN``).

The hold margin of repair is 5 ps. A scan link from one flop's QN to the next
flop's SI has about 12 ps of hold slack at the fast corner with no skew, so the
first trial's 15 ps put a buffer on nearly every link.

7.1 Routing
-----------

Global routing uses M2 to M7 with the platform's layer adjustment of 0.25 and
holds off the reserved M7 tracks by their blockages. Run B routed globally in
386 s with no overflow, using 39% of M2, 37% of M3 and 2% of M7. The repair
that ORFS runs after global routing is skipped (``SKIP_INCREMENTAL_REPAIR``).
On run A its hold pass still had 10 ns of hold TNS after 35 minutes, and hold
is better mended by an ECO on the routed database, where the parasitics are
extracted. Detailed routing and filler cells follow.

The router keeps each batch of workers of a pass in memory and releases it at
the batch's end. At this size the last batch of the first pass needs about 53
GiB, more than the machine's 47.2 GiB. In run K the router's process peaked
at 48.7 GB resident while the memory was full and up to 22 GiB of swap was in
use (24 GiB in run F). The route stage therefore first makes sure that memory
and swap together hold 80 GiB (``make route-memory``,
``flow/route_memory.sh``, set by ``ROUTE_MEMORY_GIB``). It switches on swap
files left in ``build/swap/`` by an earlier run and, where memory and swap
still fall short, adds the shortfall there as a new swap file and switches it
on, which needs root. With ``ROUTE_SWAP=no``, or where a file can't be made or
switched on, it stops with what is short. ``make swap-off`` removes the files.
With a 40 GiB swap file on the build disk, run C's first pass ran to its end
in 1 h 44 min (``runs/route_trial.rst``). The
router's stock schedule routes every net again in its second pass too, so it
ends after the pass numbered 1 (``DETAILED_ROUTE_END_ITERATION = 1``), which
left 12,505 violations in run E after 2 h 37 min and 10,663 in run F after
1 h 39 min. The first ECO round's route (section 7.2) visits every worker
and works around what is left. Passes around violations cannot follow in the
route stage's own session, because the router, stepped again there, reads the
design anew and has lost its markers (``DRT-0002`` in run F). Antenna repair
after routing would start the stock passes again and is skipped. The
database is also written as ``5_2_route_unchecked.odb`` before the flow's
check for unrouted nets (``flow/route_post.tcl``).

7.2 Timing ECO
--------------

The ECO stage works on the filled, routed database in three sessions. The
first (``flow/extract.tcl``) extracts the parasitics with the platform's
rules and the kit's via resistances from the platform's RC file
(``flow/cut_resistance.tcl``) and writes a SPEF. Extraction rewrites the wires
and drops the router's patches, so that session never writes the database.
The second (``flow/eco.tcl``) reads the SPEF into both corners, and its
timing then equals sign-off's. Read in the session without a SPEF, the same
extraction leaves coupling out, and run E's final database read +105.8 ps of
setup slack where sign-off reads -141.9 ps.

The second session removes the fillers and repairs, in this order, the slew
and capacitance of signal nets (``repair_design``), clock pins whose slew at
the slow corner exceeds ``ECO_CLOCK_SLEW_LIMIT``, setup at the slow corner
with a margin of ``ECO_SETUP_MARGIN`` and every violating endpoint, and hold
at the fast corner with a margin of 5 ps and the delay cells allowed. A clock
pin over the slew limit is grouped with the others of its net within
``ECO_CLOCK_GROUP_UM`` and each group gets a tree buffer at its center. An
input that still misses hold and has at least 40 ps of setup slack gets a
buffer (``ECO_HOLD_BUFFER``) in front of it, once a round for up to eight
rounds. Cells that kept their place and master are locked during
legalization, so only new and resized cells move. The wires of every net on a
new, resized or moved cell are removed, the incremental global router routes
those nets, and the database is written with its guides.

The third session (``flow/eco_route.tcl``) runs the detailed router stepped
by hand. Its first pass routes only the nets without wires and keeps every
other wire, and the passes after it work around violations until none is left
or ``ECO_ROUTE_PASSES`` have run. It then puts the fillers back. The router
runs alone because beside the second session's timing graph and parasitics it
needs about 10 GB more than the machine has. The first pass still visits every
worker of the die, so a repair round costs about as much routing time as a
full route (3 h 26 min for run E2, ``runs/timing_eco.rst``).

The router can stop with ``DRT-1231`` on a pin that has no access point,
on a net that the round did not change. The flow
reads the pins from the session's log and runs the session again, up to three
times, with the wires of those pins' nets removed and the nets routed again
by the incremental global router before the first pass.

A threshold round (``flow/eco_vt.tcl``) changes no pin shape and needs no
router. It reads the same SPEF and swaps cells to their SLVT flavor, which
has the same layout apart from the implant, in two steps. The drivers of nets
whose slew exceeds ``ECO_VT_SLEW_PS`` at any pin go first, since sign-off's
extraction reads those slews up to a fifth higher. Then every cell on a path
with less setup slack than ``ECO_VT_SETUP_MARGIN`` is swapped, pass by pass,
and after each pass a swapped cell on a path with less than
``ECO_VT_HOLD_MARGIN`` of hold slack at the fast corner goes back to its
flavor and stays there. Clock tree cells, clock gates and macros are never
swapped. The round writes the routed database as it is.

``ECO_ROUNDS`` lists the rounds by kind. The base revision runs two repair
rounds and then a threshold round with the plan's 40 ps of setup margin
(*Clone engine plan*, section 11), so that the 880 MHz revision starts close
to its own period. The second repair round mends the hold that the first
round's new wires lose once routed (-2.6 ps in run F). The first repair
round's route also works around the violations that the route stage leaves.
The threshold round goes last, so that no route follows its swaps, as in run
E3. Run
E's tree also needed a slew round.
The result is ``5_route.odb``, from which ``final`` writes the GDS.
``make final SKIP_ECO=1`` takes the filled, routed database to the GDS as it
is, without the ECO.

7.3 Timing across the hierarchy
-------------------------------

The block is implemented flat, with no hardened partition, so sign-off's
timing of the final database is already the flat timing of the whole block,
and no separate flat timing run is needed.

7.4 The 880 MHz revision
------------------------

The 880 MHz revision is made from the base revision's final database by timing
ECO rounds only, so its logic, clock tree, pins, outline, macros and power grid
stay those of the 850 MHz sign-off. Its sign-off configuration
(``signoff/clone_engine_880.toml``) reads ``constraints/func_880.sdc`` and
``constraints/shift_880.sdc``, which differ from the base constraints only in
the clk_core period of 1,136 ps, the crossing bound that follows it and the
34 ps setup uncertainty of clk_core, and holds them to limits of its own. Its ``[frozen]`` table compares the final database with
the base revision's, and keeps the logic, clock tree, pins, pin order and
outline and every shape on M8, V8 and M9, which carry only the grid.
Its rounds (``REV880_ROUNDS``) run under ``flow/flow_880.sdc`` and add, move
and reroute nothing. The threshold round (``vt``) swaps cells of paths under
``REV880_SETUP_MARGIN`` to SLVT. The recovery round (``recover``,
``flow/eco_recover.tcl``) then takes logic cells and registers with setup
slack at every pin one flavor slower per pass, from the first of
``REV880_RECOVER_THRESHOLDS`` down to the last. It puts back the swaps on
every path that ends under its setup margin, the register that ends the path
included, on hold paths that lost slack under the hold margin, and on
drivers whose loads pass the slew limit. The clock network
(``flow/clock_cells.tcl``) and the registers that the constraints chose as
the port delays' reference are never swapped. Its setup margin, 17 ps, is
the measured error of the session against sign-off on paths from input
ports (*Run record: power recovery of the 880 MHz revision*, section 3). A
second threshold round follows in a session of its own and swaps to SLVT
whatever the recovery left under ``REV880_SETUP_MARGIN``. ``make final-880
REV880_ROUNDS=vt`` builds the revision with the first threshold round alone,
as release 1.0's was built.
``scripts/check_frozen.tcl`` (``make check-frozen``) covers what no
``[frozen]`` item names, and fails on any macro whose location, orientation or
placement status differs and on any VDD or VSS shape, on any layer, that is
missing or added. ``make frozen-cases`` runs it on a database with one SRAM
moved by a site and on one with an M5 strap removed, and each must fail. Run
E1 against run E, before and after the first timing ECO, compared 17 macros
and 188,501 supply shapes and found no difference.

8 Checks
========

The project's checks run in the flow's environment (ORFS's ``run`` target) on
the database after global placement, or on ``CHECK_ODB``. They are listed
below.

====================== ==========================================================
Target                 Fails on
====================== ==========================================================
``check-placed``       An SDC query that matches nothing, an unconstrained
                       endpoint, unclocked register or loop (``check_setup``), in
                       functional mode; a macro that is not fixed, lies outside the
                       core, is off the manufacturing grid or overlaps another; a
                       supply pin off its net, or a grid that fails
                       ``check_power_grid``
``check-floorplan``    Utilization outside 51% to 58% or an aspect other than
                       1.5; a bank column turned away from its channel, off the
                       south edge, or with its tag SRAM not 2 um above; columns
                       that neither abut nor keep a channel of 30 um; walker and
                       queue SRAMs away from their places; a row or cell inside a
                       keep-out; a port off its edge or beside the bank columns,
                       or above M7; AXI4 pins off centre; a flop without scan or
                       SE; a broken, looping, unbalanced or uncovered chain, or
                       one ending on a synchronizer's first stage; a reserved M7
                       track without its blockage or with a block shape on it;
                       ``MAX_ROUTING_LAYER`` other than M7
``check-targets``      A target of section 9 outside its limit, or one that
                       cannot be measured
``check-cases``        Any bad input in ``tests/cases/`` that its check passes,
                       or that fails without the message of its ``Expect:`` line
====================== ==========================================================

Cells are held to the macros only once they stand on the rows, that is after
detailed placement. ``scripts/layout_picture.tcl`` writes the outline, macros,
cells and signal pins of a database as rectangles, and
``scripts/layout_picture.py`` (``$PYTHON_EXE``, which has KLayout) draws them
as a PNG, 800 pixels wide.

Continuous integration calls ``make ci-place`` (the flow through global
placement, then ``check-placed``), ``make ci-early`` (``signoff run --early`` on
the globally placed database, into ``build/signoff/early``) and ``make
ci-floorplan`` (``check-floorplan``, then ``check-cases``).

``check_setup`` reads the functional constraints only. With ``scan_en`` held
at 1, OpenSTA passes no clock edge through a clock gate whose SE pin is high,
so in shift mode every register behind a gate looks unclocked to the flow's
own timer. The early sign-off run times those registers and judges both
modes. In CI the global placement runs with ``CI_FAST=1``, which turns off its
timing-driven and routability-driven modes; ``make place`` keeps both.

9 Target checks
===============

``scripts/check_targets.tcl`` measures the implementation targets that
sign-off leaves to the project. ``make check-targets`` runs it in the flow's
environment on ``6_final.odb``, or on ``CHECK_ODB``, and prints one line for
each target with its figure, limit, verdict and database. The same lines, tab
separated, go to ``targets_<database>.txt`` in
``build/flow/reports/asap7/clone_engine/base/``. A target that cannot be
measured, for want of the database, a clock tree or routing, fails with the
reason. A line marked REPORT gives a figure against a goal of the plan and
does not fail the run.

The targets are listed below.

============================ ============ ================================================
Target                       Limit        Measured as
============================ ============ ================================================
``utilization``              51% to 58%   Standard cells, taps included and fill left out,
                                          and macros over the core (the outline's 52% plus
                                          up to six points for taps and repair)
``cell_density``             report       Standard cells over the rows, which are the core
                                          less the macros and their 2 um halos
``channel_density_N``        65%          Cells over rows in channel N, from the pin edge
                                          of column 2N to that of column 2N + 1 and from
                                          the south core edge to the taller tag SRAM. A
                                          cell on the boundary counts by its overlap.
``slvt_share``               25%          SLVT cells (``_SL``) among all cells but taps,
                                          end caps and fill, also stated against the 15%
                                          kept for the 880 MHz revision
``m7_blockages``             0            Reserved M7 tracks without a blockage 0.032 um
                                          wide over the die height
``m7_shapes``                0            Signal and clock wires and vias, supply straps
                                          and vias, and pins closer than 0.048 um to the
                                          centre of a reserved track
``port_skew_CLOCK_CORNER``   30 ps        Spread of the clock arrival at the port
                                          registers of each clock, late arrival at the
                                          slow corner and early at the fast corner
``sram_clock_advance``       0 ps         At the fast corner, the earliest clock arrival
                                          at the flops that drive an SRAM's inputs less
                                          the latest arrival at its clock pins, for the
                                          worst SRAM
``hold_buffers``             report       Buffers that hold repair inserted (named
                                          ``hold*``), in total and in each channel
``setup_margin_slow``        report       Worst setup slack at the slow corner, against
                                          the plan's 40 ps
============================ ============ ================================================

Timing is read with ``constraints/func.sdc`` and ``clock_tree_built`` set, every
clock propagated, at the slow and fast corners. Parasitics are extracted with
OpenRCX once 90% of the signal nets are routed and estimated from placement
before that, and every timing line says which. A clock counts as built once its
port drives only buffers and inverters. The port registers are the flops that
an input of ``clone_req_*``, ``clone_cpl_*``, ``axi_*``, ``copy_*`` or ``reg_*``
reaches through logic alone, and those that reach such an output. Scan ports
are left out because functional mode holds ``scan_en`` at 0, and each reset
feeds only its own synchronizer. The SRAM line also gives the mean advance
over the driving flops' mean arrival, which the plan expects near 30 ps.

``m7_shapes`` fails on a database without routing. It also fails when a cell or
macro master draws on M7, because instance geometry is not placed against the
tracks.

Each target with a limit has a bad input in ``tests/cases/``, listed below.
``make target-cases`` applies them to ``4_cts.odb``, or to
``TARGET_CASE_ODB``, because the timing targets need a clock tree. They run
outside CI, which builds only to global placement.

====================================== ==========================================
Case                                   Edit
====================================== ==========================================
``targets_overfull_core.tcl``          8,000 ``BUFx24`` in the north band
``targets_dense_channel.tcl``          5,000 ``BUFx24`` in channel 1
``targets_slvt_everywhere.tcl``        Every cell swapped to its SLVT twin
``targets_missing_blockage.tcl``       First M7 blockage removed
``targets_wire_on_reserved_track.tcl`` Wire and via of ``scan_en`` on a reserved
                                       track
``targets_late_port_register.tcl``     Eight buffers ahead of the register of
                                       ``reg_wdata[16]``
``targets_late_sram_clock.tcl``        Twelve buffers ahead of the walker tag SRAM
                                       clock
====================================== ==========================================

10 Hand-off views
=================

``make views`` writes the views of one revision that chip integration
receives into ``build/views/<revision>/`` (``VIEWS_REVISION``, ``base`` unless
set), from the database ``VIEWS_ODB`` and the GDS ``VIEWS_GDS``, which default
to the flow's ``6_final.odb`` and ``6_final.gds``, so ``make final`` must have
run first. The functional and shift constraints are named by
``VIEWS_SDC_FUNC`` and ``VIEWS_SDC_SHIFT``, each a list of files read in
order, which the 880 MHz revision sets to its own constraints. Like the flow's
stages, the views are rebuilt when the content of the database, GDS,
constraints or scripts, or of the Libraries and corners section of
``config.mk``, changes, and every text view opens with a comment line that
names its generator and database. Each timing model is written in an OpenROAD
session of its own with only its corner loaded, from the functional
constraints without ``set_driving_cell``, because ``write_timing_model`` counts
the clock port's driving cell into every arc. The SRAM macros have a Liberty
view at the typical corner only, which every corner reads, and ASAP7 has one
set of extraction rules, so macro timing is typical in all three models and
one SPEF, extracted with the kit's via resistances as in section 7.2, serves
all three corners.

The views are listed below, with the script in ``flow/`` that writes each.

========================== ====================== ==============================================
File                       Script                 Content
========================== ====================== ==============================================
``clone_engine.gds``       ``views.mk``           The flow's GDS, copied
``clone_engine.lef``       ``views_physical.tcl`` Abstract with the pins of section 4.3 on M4
                                                  and M5 at the block edge and the M9 supply
                                                  straps. Every layer is obstructed except M7
                                                  on the reserved tracks of section 4.4, which
                                                  stay open with the layer's spacing either side.
``clone_engine.v``         ``views_physical.tcl`` Netlist without physical-only cells
``clone_engine.spef``      ``views_physical.tcl`` Parasitics of every routed net, the same at
                                                  every corner
``clone_engine_slow.lib``  ``views_model.tcl``    Timing model, slow corner (SS libraries)
``clone_engine_typ.lib``   ``views_model.tcl``    Timing model, typical corner (TT libraries)
``clone_engine_fast.lib``  ``views_model.tcl``    Timing model, fast corner (FF libraries)
``clone_engine_func.sdc``  ``views_sdc.tcl``      Functional constraints, with the port delays
                                                  referred to a register clock pin of the routed
                                                  tree, so that no script is needed to read them
``clone_engine_shift.sdc`` ``views_sdc.tcl``      Scan shift constraints, written the same way
========================== ====================== ==============================================
