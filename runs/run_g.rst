=================
Run record: run G
=================

1 What changed
==============

Run G is run F's placement taken again through the tree stage, with the trunk
rule of commit 30c7666. Run F's trunk had double width and double spacing on
M5 and M6, and sign-off read 170 routing and 18 DRC violations on those
wires (``runs/run_f.rst``, section 9). Run G's trunk keeps the minimum width
with double spacing, as the stock tree's root nets do. The flow also ends
with a second repair round (commit ed3892c) after the threshold round, names
ECO cells by round (commit 86815de) and renames clock nets that share a
buffer's name before anything is extracted (commit 97fc6bf).

Every stage from the tree on ran with ``make final`` in a checkout of commit
cc08460, whose synthesis, floorplan and placement stamps are those of run F,
so synthesis and placement were not run again. Twelve threads were used
throughout.

2 The tree stage and global routing
===================================

The tree stage took 10 min 38 s and 3.8 GB. Its figures on placement
estimates are those of run F: port skew 36.0 ps at the slow corner and
15.8 ps at the fast one, 17 of 17 SRAMs ahead of their flops, 15 balance
delay cells and 4,668 hold buffers, with setup at +40.0 ps and hold at
+5.0 ps after repair. The trunk rule changes no estimate.

Global routing took 10 min 8 s and 5.5 GB and ended with no overflow, with
M2 at 40.25% (run F 40.26%).

3 Detailed routing
==================

The route stage ran the router's two stock passes. Pin access took 7 min 4 s.

=========== ============ ============ ===============================
Pass        Time         Violations   Memory (router)
=========== ============ ============ ===============================
0           30 min 12 s  67,976       peak 47.8 GB
1           34 min 53 s  10,509       42.9 GB at the end
=========== ============ ============ ===============================

The stage took 1 h 14 min (run F 1 h 39 min) with a peak resident size of
48.9 GB and up to 20 GiB of swap in use. The markers left after the two
passes are listed below by type and layer, from the route stage's DRC report.

=========================== ====== ====== ====== ====== ====== ====== ======
Type                        M1     M2     M3     M4     M5     M6     All
=========================== ====== ====== ====== ====== ====== ====== ======
End-of-line keep-out               3,129  567    511    9      6      4,222
Metal spacing               569    154    1,464  87     3      4      2,281
Recheck                     35     1,043  743    82                   1,903
End-of-line spacing                690    158    107    2      2      959
Short                              411    284    119    2             816
Cut spacing (V3 to V5)                                                314
Cut short (V2, V3)                                                    13
Corner spacing                            1                           1
=========================== ====== ====== ====== ====== ====== ====== ======

The 108 rectangle-only markers of run F on M5 are gone, and M5 carries 16
markers against run F's 146, so the double-width trunk was their cause. M2's end-of-line keep-outs are as in run F.

4 ECO rounds
============

The first repair round read the extracted timing as below, buffered 30 nets
for slew, added 26 clock buffers at 16 clock nets over 50 ps and 629 hold
buffers, and changed no cell for setup.

.. code-block:: text

   eco: before repair
   worst slack max 3.27
   worst slack min -31.42
   tns min -431.55
   [INFO RSZ-0032] Inserted 629 hold buffers.
   eco: after repair, new wires estimated
   worst slack max 25.27
   worst slack min 5.00
   eco: 704 new, resized or moved cells, 1393 nets routed again

Setup read +3.3 ps before the round, against +19.9 ps in run F. The trunk at
the minimum width has about twice the resistance per length of run F's,
which moves the clock arrivals. The paths of the two runs were not compared. The round's route kept every
other wire and also worked around the route stage's violations.

=============================== ============ ============ ===================
Step                            Time         Violations   Memory (router)
=============================== ============ ============ ===================
Pin access                      6 min 26 s                2.6 GB
Changed nets                    21 min 46 s  10,945
Pass 0 around violations        36 min 51 s  1,540
Pass 1                          5 min 16 s   53
Pass 2                          1 min 29 s   7
Pass 3                          11 s         7
Pass 4                          1 min 27 s   0
=============================== ============ ============ ===================

The route session took 1 h 13 min with a peak of 47.5 GB in the router and
up to 21 GiB of swap in use, and left no violation.

The rounds first ran in the order of commit ed3892c, repair, threshold and
repair. The threshold round read setup at -2.1 ps and hold at -0.4 ps on
round 1's extraction, and put 2 slew drivers and 106 cells of 33 endpoints
on SLVT, which took setup to +41.8 ps. The last repair round then added 56
hold buffers and 4 clock buffers (63 cells and 124 nets). Its router
stopped 4 minutes into the changed nets:

.. code-block:: text

   [ERROR DRT-1231] Pin u_commit_unit.g_group_slot\[0\].g_entry_slot\[17\].g_high.high_mask\[5\]$_DFF_P_/SE does not have access point

Commit 7af0547 runs the route session again with the nets of such pins
routed anew. Each try got further and stopped on a new scan enable pin of an
LVT scan flop, four pins in three tries of about 15 minutes each. None of the
four flops was swapped, and none of the first three abuts a swapped cell. The
run was stopped there, and commit 38db868 put the threshold round last, as
in run E3, on the view that the swaps had changed the router's pin access.
The second repair round then ran on round 1's routed database, added the same
56 hold buffers and 4 clock buffers (68 cells and 137 nets), and its router
stopped on the same first two pins. The swaps were thus not the cause. No
new cell of the round lies within 2 um of the first three flops, and which
change takes their access was not found. The route session then ran again
with the four known pins listed from the start.

5 Not run
=========

The route session of the second repair round had not ended at the time of
this record, and the threshold round, the final stage, the target check, the
correlation table, the pictures and sign-off were not run on run G. The
databases of the route stage (``5_3_fillcell.odb``) and of the first round
(``5_4_eco1_route.odb``) are kept in the build folder, so the run can go on
from round 1.
