=========================================
Run record: placement at six banks
=========================================

1 Run
=====

The RTL of commit 2c803e6 (``NUM_BANKS`` at 6, the bank of its third
pass) went through ``make place NUM_CORES=5`` from an empty build folder:
synthesis, floorplan, power grid, scan swap and stitching, timing-driven
global placement, repair of slew, capacitance and fanout, and detailed
placement. Timing was then read by ``make timing-report`` on
``3_5_place_dp.odb`` with ``flow/flow.sdc`` (the functional constraints with
``scan_en`` free), ideal clocks and placement parasitics, at the slow corner
for setup and the fast corner for hold.

.. image:: placement_6banks.png

Macros are red, flops orange, other logic blue and buffers green.

2 Size
======

Synthesis gave the figures below (``synth_stat.txt``).

================================ ============
Figure                           Value
================================ ============
Cells                            191,992
Flops                            35,831
Buffers and inverters            34,099
SLVT cells                       17,075 (8.9%)
Cell and macro area (Liberty)    38,200 um2
================================ ============

This is about 3.8 times the planned 50,000 instances. Six banks is the count
nearest 50,000 that the plan allows, so ``NUM_BANKS`` is 6 and the block has
17 SRAM macros. The cause and the unit counts are in the first synthesis
record; the later passes cut the bank from 24,300 to about 19,000 cells and
the walker from 12,000 to 9,800, and the commit unit stayed near 32,000.

3 Floorplan
===========

``flow/outline.tcl`` and ``flow/floorplan.tcl`` printed the lines below.

.. code-block:: text

   outline: cells 27948 um2, macros 13169 um2, 6 banks
   outline: core 344.412 x 228.960 um, channel 81.324 um, utilization 52.1%
   floorplan: 6 bank columns, channel 81.324 um, north band 121.344 um
   reserve: 1817 of 5449 M7 tracks reserved
   place: chain 0 has 2383 flops
   place: chain 15 has 82 flops

``scripts/check_floorplan.tcl`` on the globally placed database printed:

.. code-block:: text

   outline: core 344.412 x 228.960 um, aspect 1.504, utilization 52.2%
   chains: lengths 2383 2383 2383 2384 2383 2383 2383 2383 2383 2383 2383 2384 2383 2383 2383 82
   routing: 1817 of 5449 M7 tracks reserved

4 Timing after detailed placement
=================================

``report_timing.tcl`` printed:

.. code-block:: text

   worst slack max -8.6
   tns max -16.5
   worst slack min -10.2

The worst path runs in bank 5 from ``flush_set[2]`` through the hold-queue
selection into the entry register ``candidate_update[52]``: 1,126.3 ps against
1,117.7 ps required, 24 levels with two placement buffers. The bank's fourth
pass (commit 4106389) replaced that selection with a mask register and a
one-hot select; it has not been placed yet. The 5% target of the trial
netlist (WNS no worse than -60 ps) is met by this run. Hold is -10.2 ps with
ideal clocks, before any clock tree.

5 Not run
=========

Clock tree, routing and sign-off timing with extracted parasitics were not
run. The figures above are the flow's own estimate.
