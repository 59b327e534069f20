=====================================
Run record: first synthesis, 8 banks
=====================================

1 Run
=====

The first full synthesis ran on the RTL of all units with ``NUM_BANKS`` at its
default of 8, through ORFS with the settings of ``flow/config.mk`` (LVT, RVT
and SLVT, slow corner, no adder map, ABC once at 1,176 ps). The three helper
modules ``skid_buffer``, ``round_robin_arbiter`` and ``priority_encoder`` were
not yet listed in ``design.json`` and were added on the command line.
``scripts/cell_count.py`` counted the same elaborated RTL by unit.

2 Results
=========

Yosys reported the lines below for the flat netlist.

.. code-block:: text

   272571 5.13E+04 cells
   Chip area for module '\clone_engine': 51270.061560
   Elapsed time: 33:30.28[h:]min:sec. ... Peak memory: 1515264KB.

The flat netlist is compared with the plan below.

======================== ============ ============
Figure                   Plan         Synthesis
======================== ============ ============
Cells                    61,000       272,571
Flops                    25,700       44,959
Buffers and inverters                 47,461
Standard cell area       11,000 um2   34,570 um2
SLVT share of cells      under 15%    12.8%
Clock gates (ICGx1)                   132
======================== ============ ============

The hierarchical count gives the cells of each unit below.

================= ======= ========= ========= ==============
Unit              Copies  Cells     Flops     Plan, cells
================= ======= ========= ========= ==============
register_port     1       312       79        1,200 (both)
register_file     1       3,382     382
intake            1       1,950     671       1,200
extent_walker     1       12,010    2,464     4,500
lane_crossbar     1       3,031     1,032     2,500
refcount_bank     8       194,309   31,160    42,400
commit_unit       1       28,702    7,600     6,000
copy_queue        1       1,014     342       800
axi_master        1       6,980     1,365     2,500
total                     251,725   45,103    61,100
================= ======= ========= ========= ==============

3 Cause and consequence
=======================

Each refcount bank, with its in-flight line table, holds about 3,900 flops and
24,300 cells against the plan's 2,200 and 5,300, and the commit unit about
7,600 flops and 28,700 cells against 3,400 and 6,000. Six banks would still
give about 203,000 cells, so ``NUM_BANKS`` alone cannot bring the block near
50,000. The netlist is also above the 150,000 cells that the locked ceiling
allows in ``files.synth``.

The outline follows the netlist (``flow/outline.tcl``): at 52% it became
398.088 x 265.680 um with 66.042 um channels, against the plan's 283 x 189 um.
The flow was continued on this netlist to prove the scripts, and its layout
figures are not those of the planned design.

4 Not checked
=============

The count of each unit is from a hierarchical synthesis, about 8% below the flat
netlist. Timing of the synthesized netlist was not read.
