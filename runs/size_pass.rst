=======================================
Run record: size pass and RTL freeze
=======================================

1 Cause
=======

Sign-off's size check allows the synthesized netlist 1.5 times the
specification's 100,000 planned cells, buffers and ties aside. On the
synthesis of commit 2c803e6 it failed:

.. code-block:: text

   FAIL  size         1 of 2 items passed, 69 s
           fail cells: 1.7541e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   figures: synth_cells=1.9198e+05

The commit unit (about 32,000 cells) and the six refcount banks (about 19,400
each) held most of it. In both, the cells came from binary read multiplexers
and complementary 2:1 multiplexers, which cost about two cells a bit in the
library, against about one for an AND-OR of one-hot selects. ASAP7 has no
flop with an enable, so every register with an enable also paid a multiplexer.

2 Fix
=====

The commit unit reads its oldest piece, request, record, burst and
completion through one-hot selects, writes the saturation slots of the first
``NUM_BANKS`` lines once per piece without a clear or merge, shares a slot per
bank group for the high lines, and gates the burst slots (commit 62e2c4e).
The refcount bank and its in-flight table use one-hot AND-OR selects for the
table reads and commands, the valid and LRU lookup and the data paths, keep
stage data registers out of the reset branch, and read valid bits for the
flush walk through the B0 lookup (commit eeb50ca). The same commit uses all
128 sets of a bank with six banks (set ``line[7:1]``), which the review table
listed as open.

The unit counts below are from a flat Yosys synthesis of each unit alone at
the slow corner (RVT), and the totals from the flow's synthesis.

=============================== ================= =================
Figure                          Before            After
=============================== ================= =================
``commit_unit``, cells          31,956            19,131
``commit_unit``, flops          8,439             7,713
``refcount_bank``, cells a copy 19,415            15,028
``refcount_bank``, flops a copy 3,863             3,831
Flow synthesis, cells           190,301 (1f6d611) 145,116 (4504e32)
Sign-off ``logic_cells``        175,410 (2c803e6) 133,097 (4504e32)
Sign-off size check             FAIL              PASS
All-miss walk, cycles an extent 49.56             38.5
=============================== ================= =================

.. code-block:: text

   PASS  size         2 of 2 items passed, 72 s
   figures: synth_cells=1.451e+05

The bench passes with the same aligned-extent and line-update figures (2.62
and 1.00 cycles). No timing of the new units alone was run. The flow run of commit
4504e32 (run B) read the timing below after detailed placement, with
``make timing-report`` (``flow/flow.sdc``, ideal clocks, placement
parasitics), and repaired setup to +0.7 ps after the clock tree.

.. code-block:: text

   timing: database .../3_place.odb
   worst slack max 29.6
   tns max 0.0
   worst slack min -12.7

3 RTL freeze
============

The RTL is frozen at commit 460d63f, whose logic equals that of commit
4504e32 (the later commit only adds width casts for lint). Later RTL changes
need a reason from a report, a review or a failing test. The outline follows
from the floorplan of commit 4504e32, whose ``flow/outline.tcl`` printed:

.. code-block:: text

   outline: cells 24642 um2, macros 13169 um2, 6 banks
   outline: core 330.318 x 220.320 um, channel 76.626 um, utilization 52.0%
   floorplan: 6 bank columns, channel 76.626 um, north band 112.704 um

The outline at 52% utilization and a 1.5:1 rectangle is given below.

=============================== ========================================
Figure                          Value
=============================== ========================================
Scan-inserted cell area         24,642 um2 (every flop counted as SDFH)
Macro area                      13,169 um2 (17 SRAMs)
Core                            330.318 x 220.320 um, 72,776 um2 (1.50:1)
Die                             334.638 x 224.640 um, 75,173 um2
Bank channel                    76.626 um
North band                      112.704 um
=============================== ========================================

4 Not checked
=============

The outline is not yet part of the locked limits. The first flow run to
routing is of commit 1f6d611, before this pass (runs/clock_tree_trial.rst).
