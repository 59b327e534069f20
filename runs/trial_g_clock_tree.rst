========================================
Run record: trial G, designed clock tree
========================================

1 Cause
=======

The tree builder puts every clock gate on a tree of its own, apart from the
flip-flops (``CTS-0011``: "Clock net "clk_core" for macros has 683 sinks"),
builds a subtree below each gate and delays the ungated tree to match. On run
E's tree database a gate's clock pin was reached a median of 96.6 ps before
its flip-flops at the slow corner, so the gating checks lost that time, and
the port registers of ``clk_core`` spread over 82.8 ps. Read with the slow
corner alone, as sign-off reads it, that database has its worst setup path at
a gating check (-131.3 ps at ``u_commit_unit.u_bounds_gate``). With both
corners loaded, ``make check-targets`` read -2.9 ps on the same database and
the tree stage +0.26 ps, so the stage's repair did not see those checks. The
cause of that difference was not examined.

2 The tree
==========

Trial G took run E's placed database (``3_place.odb`` and ``3_place.sdc`` of
run E, commit 9055503) through the tree stage with the clock plan of the
Clone engine plan, section 9.4, as corrected by this trial. ``flow/clock.tcl``
builds the whole ``clk_core`` tree before the tree builder runs, and the
builder is given ``clk_reg`` alone (``CTS_ARGS``). The script finds its
objects by query and works as follows.

* Each clock gate's flip-flops are split at the median until a group holds at
  most 16 flip-flops within 20 um and 14 fF. Each group gets its own gate,
  the original or a copy on the same enable, placed at its center. Ungated
  flip-flops are grouped alike under branch buffers. Port registers are never
  grouped with other flip-flops.
* Gates (``ICGx1`` to ``ICGx5``) and branch buffers (delay cells and
  ``BUFx2`` to ``BUFx6f``) are sized to 38 ps at the slow corner by linear
  fits of the Liberty tables. Gates and branch buffers are then legalized.
* A binary trunk of ``BUFx12`` is built over them, a level at a time and
  legalized after each level. Every split halves the loads at their median,
  so every leaf lies at depth 9, and each trunk buffer stands at the
  zero-skew point between its two loads by the same delay model, with wires
  at M5's values. Leaves are sized so that a leaf and its gates reach the
  delay that 98 in 100 leaves reach with ``BUFx12``.
* Each SRAM clock pin gets a ``BUFx12`` beside the pin, fed from the nearest
  trunk buffer two levels above the leaves. Three repeaters carry the port's
  edge from the west edge to the root.
* Trunk nets over 40 um get a rule of double width and spacing on M5 and M6.

``flow/repair.tcl`` then reads the SDC again, and ``flow/balance.tcl`` feeds
each gate or branch buffer whose port registers arrive more than 8 ps before
their median at the slow corner through a delay buffer. The gate copies
spread each enable over the whole group, so ``repair_design`` (with the
flow's slew margin of 25%) now runs ahead of timing repair. The tree stage
printed:

.. code-block:: text

   clock: 683 clock gates, 2112 copies, 2795 gates in all
   clock: 1061 branch buffers over 9890 ungated flops
   clock: leaf delay target 71.0 ps, modelled 49.0 to 75.5 ps with BUFx12_ASAP7_75t_L
   clock: 556 leaves at depth 9, 511 trunk buffers, root at (166.5, 112.2) um, modelled delay 388.8 ps
   clock: 41 trunk nets on the double rule
   balance: 818 port registers on 96 drivers, slow 554.6 to 590.9 ps, median 576.0 ps
   balance: 19 delay cells
   [INFO RSZ-0038] Inserted 999 buffers in 580 nets.
   [INFO RSZ-0094] Found 1167 endpoints with setup violations.
   [INFO RSZ-0051] Resized 287 instances: 37 up, 0 up match, 0 down, 250 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 3820 hold buffers.
   [INFO RSZ-0033] No hold violations found.
   worst slack max 32.34
   worst slack min 5.00

All 19 delay buffers are ``BUFx2``, because a delay cell into a gate's 2 fF
clock pin exceeds the slew limit. ``RSZ-0062`` refers to the 40 ps setup
margin; the stage ends at +32.3 ps.

3 Results
=========

Both databases after the tree stage (``4_cts.odb``) were read by
``flow/clock_report.tcl`` in one session for each corner, with
``constraints/func.sdc``, propagated clocks and placement parasitics (clock
wires at M5's values). The figures are compared below.

====================================== ========================= =========================
Figure                                 Run E                     Trial G
====================================== ========================= =========================
Port-register skew, clk_core, slow     82.8 ps                   27.4 ps
Port-register skew, clk_core, fast     66.3 ps                   15.8 ps
Clock slew max at clock pins, slow     226.3 ps, 276 over 60 ps  55.4 ps, none over 60 ps
Clock slew max at clock pins, fast     222.3 ps, 250 over 60 ps  37.7 ps, none over 60 ps
Gate clock pin to its flops, slow      96.6 ps (max 191.9)       38.0 ps (max 48.5)
Gate clock pin to its flops, fast      45.8 ps (max 98.3)        17.3 ps (max 22.9)
Worst gating check slack, slow         -131.3 ps                 +41.8 ps
SRAM advance, worst, slow              -37.9 ps, 16 of 17 ahead  +31.7 ps, 17 of 17 ahead
SRAM advance, worst, fast              -22.4 ps, 15 of 17 ahead  +10.2 ps, 17 of 17 ahead
SRAM advance on the drivers' mean,     35.4 ps                   25.8 ps
fast
Setup WNS and TNS, slow                -131.3 ps, -17.36 ns      +32.3 ps, 0
Hold WNS, slow and fast                +8.5 ps, -14.1 ps         +6.0 ps, +4.3 ps
Hold buffers                           10,920                    4,140
Clock buffers and delay cells          5,286                     2,178
Clock gates                            683                       2,795
Cell area (macros excluded)            27,389 um2                26,418 um2
Instances                              168,627                   159,224
Tree stage run time                    26 min 00 s, 3 threads    15 min 56 s, 4 threads
Tree stage peak memory                 3,682,220 kB              3,481,008 kB
====================================== ========================= =========================

The gate clock pin figure is the median over gates of the mean arrival of
the gate's flip-flops less that of its clock pin. The worst gating slack
(+41.8 ps) lies above the worst setup slack of the block (+32.3 ps), so no
gating check is worse than the flip-flops' own setup. The SRAM advance is the
earliest arrival of a flip-flop driving the SRAM's inputs less the SRAM's
clock arrival; an SRAM's own clock pin, which reaches its inputs through
logic, is not counted as a driver. Hold buffers are the cells named ``hold``
that the resizer inserts, counted as ``make check-targets`` counts them.
Clock buffers are the buffers and delay cells that drive a clock net, the
``clk_reg`` tree included. The 818 port registers are those that the flow's
query of the ports' fan-in and fan-out (``flow/plan.tcl``) finds on
``clk_core``; the plan had given 843.

4 Builds before trial G
=======================

Scratch builds ran ``flow/clock.tcl`` on run E's placement and read the
tree in the same session with both corners loaded, without legalization or
repair. Four of them, the three stage runs before trial G and trial G itself
are listed below.

=========================================== ============= ============= ==============
Build                                       Port skew,    Port skew,    Clock pins
                                            slow          fast          over 60 ps
=========================================== ============= ============= ==============
Gates up to 32 flops and 30 um, sized by    110.9 ps      72.6 ps       23,965
count (ICGx1 to ICGx4); root, 16 trunks,
250 leaves
Binary trunk, buffers at the midpoints;     47.6 ps       23.8 ps       2
ICGx5 and BUFx4f over 16 flops and 20 um
Zero-skew points                            39.8 ps       24.9 ps       2
Stage run 1, legalized once at the end      57.6 ps       25.6 ps       1
Sized gates, branches and leaves            35.4 ps       14.8 ps       24
Stage run 2, legalized by level, delay      28.8 ps       16.2 ps       30
buffers
Stage run 3, tighter slew limit, BUFx16f    27.4 ps       16.0 ps       0
leaves, 14 fF groups
Trial G, slew margin in ``repair_design``   27.4 ps       15.8 ps       0
=========================================== ============= ============= ==============

The first build shows why the plan's shape fails. Its trunk nets of 100 to
200 um carry about 15 to 65 ps of M5 wire delay and its gates drive up to 35 fF.
The stage runs are read by ``flow/clock_report.tcl`` as in section 3. Stage
runs 1, 2 and 3 needed 4,351, 4,182 and 4,140 hold buffers. Stage run 3 had
the tree of trial G and ran ``repair_design`` without the slew margin, which
the flow's placement settings gained meanwhile. The 30 slow pins of
stage run 2 (60.0 to 66.6 ps) lay behind three gates of 13 to 15 flops and
one leaf of eight gates already at ``BUFx12``.

5 Commands
==========

Trial G is repeated with a build folder of one's own (here ``$WORK``), from
the repository's root:

.. code-block:: text

   mkdir -p $WORK/results/asap7/clone_engine/base
   cp build/flow/results/asap7/clone_engine/base/3_place.odb \
      build/flow/results/asap7/clone_engine/base/3_place.sdc $WORK/results/asap7/clone_engine/base/
   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$WORK NUM_CORES=4 \
     DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*' do-cts
   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$WORK NUM_CORES=4 CORNERS=slow \
     DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*' \
     run RUN_SCRIPT=$PWD/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_slow \
     CHECK_ODB=$WORK/results/asap7/clone_engine/base/4_cts.odb

The last command is repeated with ``CORNERS=fast``. Run E's column comes
from the same report on ``build/flow/results/asap7/clone_engine/base/4_cts.odb``.

6 Open and not checked
======================

The tree was judged on placement estimates only, with every clock wire at
M5's values. The plan asks for extracted clock nets before signal routing,
and trial G was neither routed nor extracted. The trunk rule is assigned, but
the trunk nets are not held to M5 and M6, since the layers are set by global
routing, which this stage does not run. Sign-off, ``make check-targets`` and
equivalence were not run on trial G; whether the sign-off rtl and logic
checks accept the 2,112 gate copies is open. The scan chains were not
stitched within each gate's group. The figures of the scratch builds were
read with both corners in one session and before legalization, and are
comparable only with each other. Port-register skew at the slow corner
(27.4 ps) has 2.6 ps of room, and the balance is made by a model at the slow
corner, so a later placement can exceed the target. The description of the
tree stage in the flow document still gives the earlier scripts.
