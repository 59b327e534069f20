=================
Run record: run F
=================

1 What changed
==============

Run F is the first run from synthesis with the fixes that runs E to E3 called
for: the synthesis settings that keep every RTL flop under its own name
(commit 9e585bb), the fitted wire estimate and the 40 ps setup margin after
the tree (commit 23cac4e), a 25% slew margin in every repair_design (commit
dc84cbb) and the designed ``clk_core`` tree (commit 9c832d2, *Clone engine
plan*, section 9.4). Synthesis, floorplan and placement ran in a checkout of
commit dc84cbb, and placement again and the tree stage in one of commit
a091ad3, whose placement settings differ only in a comment. Global routing
followed with ORFS's own step, and detailed routing and the ECO in a checkout
of commits 55dda68 to 86815de, whose earlier stages hash as before.

2 The tree stage
================

The tree stage took 25 min 26 s on eight threads and 3.8 GB. Its script
printed:

.. code-block:: text

   clock: 683 clock gates, 2179 copies, 2862 gates in all
   clock: 1061 branch buffers over 9896 ungated flops
   clock: 562 leaves at depth 9, 511 trunk buffers, root at (159.1, 106.5) um, modelled delay 397.2 ps
   balance: 819 port registers on 107 drivers, slow 567.0 to 620.0 ps, median 593.8 ps
   balance: 15 delay cells
   [INFO RSZ-0038] Inserted 556 buffers in 224 nets.
   [INFO RSZ-0032] Inserted 4668 hold buffers.
   worst slack max 40.02
   worst slack min 5.00

``make check-targets`` read the tree stage's database with placement
parasitics and both corners loaded. Its figures are compared with run E's
below.

=============================== ====================== ======================
Figure (``make check-targets``) Run E, after the tree  Run F, after the tree
=============================== ====================== ======================
Port skew, clk_core, slow       82.8 ps                36.0 ps
Port skew, clk_core, fast       66.3 ps                15.8 ps
SRAMs ahead of their flops      16 of 17               17 of 17
Hold buffers                    10,920                 4,668
Setup margin, slow              -2.9 ps                +34.5 ps
SLVT share                                             6.3% of 156,589
Utilization                                            55.0%
=============================== ====================== ======================

Run E's port skew is trial G's reading of run E's tree database
(``flow/clock_report.tcl``, one corner a session). The port skew misses the
project's 30 ps at the slow corner by 6 ps. Trial G
read 27.4 ps on run E's placement, so the balance leaves little room when the
placement changes, as its record warned. The SRAM advance meets the check
with no ps to spare at ``u_extent_walker.u_tags``, against the plan's aim of
about 30 ps.

3 Global routing
================

Global routing took 13 min 44 s and 5.4 GB, and ended with no overflow. The
layers' use is below.

::

  M2             1497095        602687           40.26%             0 /  0 /  0
  M3             2141532        804339           37.56%             0 /  0 /  0
  M4             1643577        541690           32.96%             0 /  0 /  0
  M5             1721058        216201           12.56%             0 /  0 /  0
  M6             1224079        244557           19.98%             0 /  0 /  0
  M7              825220          5937            0.72%             0 /  0 /  0

The usage over capacity per 2 um square is shown below (``make
run-pictures-congestion``). M2 is the crowded layer, with a mean of 68% and
47,607 gcells at 90% or more over the whole logic area, against 12,420 on M3.

.. image:: run_f_congestion.png

4 Detailed routing
==================

The router ran its two stock passes with twelve threads beside the 40 GiB
swap file. Pin access took 6 min 48 s.

=========== ============ ============ ===============================
Pass        Time         Violations   Memory at the end (router)
=========== ============ ============ ===============================
0           42 min 44 s  68,213       44.9 GB
1           55 min 54 s  10,663       41.8 GB
=========== ============ ============ ===============================

The router reported a peak of 47,612 MB, and ``time`` a peak resident size of
48.8 GB. ``free``, read once a minute, showed up to 23.7 GiB of swap in use
from the first pass's last batch on. Both passes together took 1 h 39 min,
against 2 h 29 min in run E, which left 12,505 violations.

The stage's hook of commit 55dda68 then stepped the router through passes
around the violations in the same session. The router read the design anew,
ran pin access again (10 min 55 s) and track assignment, and stopped:

.. code-block:: text

   [INFO DRT-0194] Start detail routing.
   [ERROR DRT-0002] Detailed routing has not been run yet.

Stepped again, the router starts from a design without markers, so passes
that work only around markers have nothing to work on. The hook was taken
out again (commit 8bb7859), and the database of the two stock passes, which
the hook had written first as ``5_2_route_unchecked.odb``, went on as the
routed database. The first ECO round's route visits every worker and works
around what is left, as in run E2.

The routed placement is shown below by unit, with the clock buffers, the
clock gates and their copies, and the hold buffers marked (``make
run-pictures-placement``). The gates of the in-flight tables crowd the
commit unit in the north band.

.. image:: run_f_placement.png

The markers of the two stock passes are shown below over the placement
(``make run-pictures-placement``), with their count by type and layer.

.. image:: run_f_markers.png

=========================== ====== ====== ====== ====== ====== ======
Type                        M1     M2     M3     M4     M5     All
=========================== ====== ====== ====== ====== ====== ======
End-of-line keep-out               3,138  570    394    12     4,114
Metal spacing               618    173    1,478  94     19     2,386
Recheck                     30     1,082  766    89     1      1,968
End-of-line spacing                673    166    92     4      935
Short                              464    277    104    2      847
Cut spacing (V3 to V5)                                         291
Rectangle only                                          108    108
Other                                                          14
=========================== ====== ====== ====== ====== ====== ======

M2 carries 5,531 markers, most of them end-of-line keep-outs, where global
routing left M2 at a mean of 68% of its capacity. The densest area is the
commit unit north of the centre band, with 117 markers per 1,000 cells
against 68 to 74 in the banks, and 150 in the 10 um square at (180, 170) um.
The commit unit's in-flight tables hold many of the 2,862 clock gates and
their copies, placed close together. Of the rectangle-only markers on M5, 90
lie within 5 um of a macro pin. Moving load off M2 by a larger global-route
adjustment on that layer is the next change to judge, at global routing and
the router's first pass.

5 Extraction and the clock net names
====================================

The ECO's extraction of the routed database took 1.5 minutes. The first
session that read its SPEF printed over 1,000 warnings of this kind:

.. code-block:: text

   [WARNING STA-1652] 5_4_eco1_before.spef line 627680, pin clock_branch_843:70 not found.

The tree script names each clock net after the buffer that drives it. The
SPEF reader then takes a node of the net (``clock_branch_843:70``) for a pin
of the instance of that name, so the RC network of 2,171 clock nets was lost
in every session that read the file. Commit 97fc6bf gives such a net the
suffix ``_net`` in every ECO and correlation session before anything is
extracted or read (``flow/net_names.tcl``), and no warning of the kind is
left. The ECO round was started again on the renamed nets. The tree script
itself still names the nets as before, since a change there would start the
run again from the tree stage.

6 Correlation
=============

``make correlation`` read the 200 worst setup endpoints of the extracted
database at the placement, tree and global-route stages, in sessions of one
stage each, as for run E (``runs/correlation_run_e.rst``). Of the 200, 106 are
clock-gating checks and 94 register inputs. The worst slack of each stage on
these endpoints is listed below.

=========== ================================== ============ ===========
Stage       Parasitics                         Clocks       Worst setup
=========== ================================== ============ ===========
place       Placement estimate                 Ideal        +2.1 ps
cts         Placement estimate                 Propagated   +34.5 ps
grt         Global routing guides              Propagated   +11.1 ps
extracted   ``5_4_eco1_before.spef``           Propagated   +19.9 ps
=========== ================================== ============ ===========

The offsets (stage slack less extracted slack, in ps, so that a positive
offset is optimism) are given below.

=========== ===== ====== ====== ====== ========== =========== ============
Stage       Count Mean   Median 95th   Most       Most        Within 20 ps
                                pct.   optimistic pessimistic
=========== ===== ====== ====== ====== ========== =========== ============
place       121   +49.3  +45.1  +143.6 +172.3     -14.0       22
cts         200   +31.3  +29.7  +61.4  +72.2      -15.9       61
grt         200   +17.4  +20.2  +36.4  +38.7      -15.5       99
=========== ===== ====== ====== ====== ========== =========== ============

Against run E, the tree stage's mean optimism fell from 53.1 to 31.3 ps and
its 95th percentile from 97.6 to 61.4 ps, with the fitted wire estimate of
commit 23cac4e and the designed tree. It is still outside the aim of about
20 ps on 139 of the 200 endpoints, so the tree stage keeps its setup margin of
40 ps, which covers the mean offset and left +19.9 ps after extraction. The
79 gate copies that the tree stage creates do not exist in the placed
database, so the placement stage reads 121 endpoints, and the correlation
step ends with an error that says so (``79 stage slacks missing``). The
figures per endpoint are in ``runs/correlation_run_f.csv``, written by
``make correlation``.

7 ECO rounds
============

The rounds ran on the routed database in the order of commit 0ef7b50, a
repair round and a threshold round. The repair round's session read the
extracted timing with the renamed nets as below, then buffered 36 nets for
slew, added 24 clock buffers at 15 clock nets over 50 ps and 606 hold
buffers, and changed no cell for setup.

.. code-block:: text

   eco: before repair
   worst slack max 19.86
   worst slack min -29.26
   tns min -403.11
   [INFO RSZ-0032] Inserted 606 hold buffers.
   eco: after repair, new wires estimated
   worst slack max 19.86
   worst slack min 5.00
   eco: 687 new, resized or moved cells, 1360 nets routed again

Its route kept every other wire. The step that routes the changed nets visits
every worker, and also found the violations that the route stage had left:

=============================== ============ ============ ===================
Step                            Time         Violations   Memory
=============================== ============ ============ ===================
Pin access                      11 min 27 s               2.6 GB
Changed nets                    25 min 57 s  11,047
Pass 0 around violations        27 min 19 s  1,581
Pass 1                          3 min 53 s   68
Pass 2                          27 s         11
Pass 3                          12 s         11
Pass 4                          3 min 59 s   0
=============================== ============ ============ ===================

The whole route session took 1 h 15 min with twelve threads, with a peak
resident size of 48.8 GB and up to 22.0 GiB of swap in use. Run E2's round
took 3 h 26 min for its route. The routed database has no violation left.

The threshold round's session then read the round's extracted timing:
setup +7.9 ps and hold -2.6 ps at the fast corner. It put 3 slew drivers
and 119 cells of 30 endpoints under 40 ps on SLVT, which took setup to
+50.4 ps, and restored none for hold. A threshold round cannot mend hold, so
the flow now ends with a second repair round (commit ed3892c). Run F has
not run it.

The final stage wrote the netlist with the 24 clock buffers of round 1 and
their nets named ``5_4_eco1_clock_*``, which every Verilog reader refused
(sign-off's structure, equiv, crossings, gatesim, power and ir stopped with a
syntax error, and the run was stopped). Commit 86815de names new cells by
round and renames any name that starts with a digit. Run F's routed database
was renamed by hand with that script (48 nets and instances) and the final
stage run again.

8 The target check
==================

``make check-targets`` read the final database with its extraction at both
corners. Its figures are compared with run E3 below.

=============================== ====================== ======================
Figure (``make check-targets``) Run E3                 Run F
=============================== ====================== ======================
Port skew, clk_core, slow       116.3 ps               32.5 ps (target 30)
Port skew, clk_core, fast       74.6 ps                25.0 ps
SRAMs ahead of their flops      16 of 17 (-15.5 ps)    17 of 17 (0.0 ps)
Hold buffers                    12,435                 5,274
Setup margin, slow              +41.0 ps               +50.4 ps
SLVT share                      7.5% of 162,040        6.4% of 157,270
Utilization                                            55.1%
=============================== ====================== ======================

The port skew misses the project's 30 ps by 2.5 ps at the slow corner, where
the latest port register is ``u_commit_unit.u_cpl_buffer.out_data[27]``. The
hold buffers (4,668 from the tree stage and 606 from the repair round) are
under half of run E's 10,920. 1,281 of them sit in the three bank channels.
Which paths need the rest, and so what limits the count, was not analysed in
this run. The clock arrivals at the sinks are shown
below (``make run-pictures-clock``): the SRAMs at 514 to 545 ps, the gates at
528 to 592 ps, and the flops at 553 to 637 ps.

.. image:: run_f_clock_arrival.png

9 Sign-off
==========

A full sign-off run read run F's GDS and final database in 67 minutes with
fourteen cores and a peak of 17.2 GB. It ended SIGNOFF FAIL with 22 checks
passed (``runs/signoff_run_f.txt``). The rtl check now passes all six of its
own items on the new synthesis, with the 2,179 gate copies, and the
electrical check passes with no slew or capacitance miss. Both failed only on
their stale pending rows, which are removed. The main figures are listed
below.

=============================== ====================== ======================
Figure (sign-off)               Run E3                 Run F
=============================== ====================== ======================
Setup WNS, func, slow           +41.0 ps               +50.4 ps
Setup WNS, shift, slow          +224.2 ps              +295.1 ps
Hold WNS, fast, both modes      +2.4 ps                -2.6 ps (1 endpoint)
Port skew, clk_core             57.4 ps (bar 58.8)     20.4 ps
Clock slew, worst               45.1 ps                39.3 ps
Slew pins over 0.32 ns          2                      0
rtl                             fails                  passes
Routing rule violations         0                      170 (clock trunk)
DRC beyond a stock block        0                      18 (M5)
Power on the workload, typical  122.0 mW               123.1 mW
Static IR drop                  2.87%                  2.87%
=============================== ====================== ======================

The hold miss is one scan input, from ``b5_data[33]`` to
``g_wb_buffer[1].data[126]`` in bank 1. The repair round's buffers were
placed on estimated wires, and the threshold round after it cannot add any.
The flow now ends with a second repair round (commit ed3892c).

The routing check finds 108 rectangle-only shapes and 58 spacing violations
on M5 and 4 on M6, all on ``clock_trunk_*`` nets, and the DRC deck finds 10
bends and 8 widths on M5 that stock blocks do not have. The designed tree's
trunk gets a non-default rule of double width and double spacing on M5 and
M6 (``flow/clock.tcl``). By the deck's rule M5.W.3, an M5 width that is an
even multiple of the minimum is not allowed, and the router's own check does
not read these rules, so its passes left them. The stock tree of runs E2 and
E3 passed both checks. Commit 30c7666 keeps the double spacing at the
minimum width, which needs the tree stage to run again.

10 Not run
==========

The second repair round, the 880 MHz rounds on run F and the views were not
run. The run is not a recorded ``make signoff`` run, since its stages ran in
several checkouts and one rename was made by hand.
