=================================
Run record: run F to global route
=================================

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
followed with ORFS's own step. Detailed routing, the ECO rounds and sign-off
have not run.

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

The timing at global routing was not read, and nothing of run F has been
extracted, so the correlation table of this run is not made yet.

4 Not run
=========

Detailed routing, the ECO rounds, the GDS and sign-off wait for the next
session of ``make signoff``. Whether sign-off's rtl check accepts the 2,179
gate copies is not known until then.
