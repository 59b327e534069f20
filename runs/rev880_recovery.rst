=================================================
Run record: power recovery of the 880 MHz revision
=================================================

1 Start
=======

Release 1.0's 880 MHz revision is run I's base database after one threshold
round of 16 swaps to SLVT (``runs/run_i.rst``). Its worst setup slack is
+6.0 ps at the slow corner, but +189.0 ps at the typical corner and +258.1 ps
at the fast one, and most endpoints at the slow corner are far from critical.
Synthesis maps a third of the logic to LVT and SLVT, and every register is
LVT, so cells off the critical cones can take a slower flavor.

The base revision, its flow and its figures stay release 1.0's. The rounds of
this record run on the 880 MHz revision only, after its threshold round, and
under the freeze of the requirements: no clock tree cell, clock gate, macro,
pin or supply shape is touched, and no cell is added or moved.

2 Measurement on release 1.0
============================

The measurement was made on run I's final database of the 880 MHz revision
by ``scripts/power_groups.tcl`` at each corner and summarized by
``scripts/power_summary.py`` (``make power-report``). The typical corner
uses the workload's pin activity, the parasitics, the port loads and the
macro views that run I's release sign-off run of the revision wrote, so its
total equals sign-off's 125.7 mW. The slow and fast corners read leakage
only, on sign-off's parasitics of those corners.

Power on the workload at the typical corner is listed below by group, in mW.
The clock network is every cell that the clock ports reach before a register
or macro clock pin, clock gates included (``flow/clock_cells.tcl``), and the
hold buffers are the resizer's cells named ``hold``. The clock network,
register and logic groups equal sign-off's clock, sequential and
combinational figures to 0.01 mW.

=============== ======= ========= ========= ========= =========
Group           Cells   Internal  Switching Leakage   Total
=============== ======= ========= ========= ========= =========
Clock network   5,077   7.951     8.675     0.017     16.643
Registers       35,734  11.717    0.066     0.101     11.884
Logic           111,178 0.359     0.770     0.170     1.299
Hold buffers    13,419  0.004     0.005     0.000     0.009
Macros          17      45.019    0.156     2.191     47.367
All             165,425 65.050    9.672     2.480     77.202
=============== ======= ========= ========= ========= =========

The limits state 48.5 mW for the 17 macros on top of their Liberty views,
so the total is 125.7 mW, of which 95.9 mW is in the macros and 29.8 mW in
the standard cells and the clock network. The 235,691 fill, tap and decap
cells draw nothing in these views.

Leakage of the standard cells is listed below by group and flavor at each
corner, in mW.

============= ====== ======= ======= ======= =======
Group         Flavor Cells   TT      SS      FF
============= ====== ======= ======= ======= =======
Logic         RVT    87,452  0.010   0.115   0.006
Logic         LVT    13,759  0.023   0.155   0.009
Logic         SLVT   9,967   0.137   0.545   0.058
Registers     LVT    35,725  0.101   0.966   0.055
Registers     other  9       0.000   0.001   0.000
Hold buffers  RVT    13,417  0.000   0.003   0.000
Hold buffers  SLVT   2       0.000   0.000   0.000
Clock network LVT    5,071   0.017   0.167   0.009
Clock network SLVT   6       0.000   0.001   0.000
All                  165,408 0.288   1.953   0.137
============= ====== ======= ======= ======= =======

Every hold buffer is already an ``HB4xp67`` at RVT (13,417 of 13,419), and
together they draw 9 uW, so their flavor and drive leave nothing to recover.

The estimate below swaps every logic cell and register at once, either to
RVT or to the next smaller drive of its flavor, reads each cell's own power
and leakage, and counts the cells whose worst output pin has at least the
given setup slack at the slow corner. A cell's own figure leaves out the
change in its driver's switching power, and the swaps of a path add up, so
the estimate is an upper bound for its slack class.

============ ========= ================== ====== ======== ======= ======= =======
Slack from   Group     Change             Cells  Power TT Leak TT Leak SS Leak FF
============ ========= ================== ====== ======== ======= ======= =======
27 ps        Logic     RVT                23,582 0.184    0.155   0.659   0.064
27 ps        Logic     One drive smaller  17,541 0.038    0.005   0.031   0.002
27 ps        Registers RVT                35,705 0.545    0.090   0.825   0.048
100 ps       Logic     RVT                19,842 0.141    0.120   0.490   0.047
100 ps       Logic     One drive smaller  16,258 0.029    0.004   0.024   0.002
100 ps       Registers RVT                35,222 0.524    0.089   0.814   0.047
300 ps       Logic     RVT                11,595 0.076    0.066   0.225   0.021
300 ps       Registers RVT                31,068 0.407    0.079   0.722   0.042
============ ========= ================== ====== ======== ======= ======= =======

With at least 27 ps of slack, a threshold round could save up to 0.73 mW on
the workload at the typical corner and 1.48 mW of the 1.95 mW of leakage at
the slow corner (76%), well above the job's floor of 0.5 mW and 5% of the
leakage, so the rounds go ahead. Most of it is in the registers, whose clock
pins draw internal power on every clock edge that their gate passes.

A smaller drive saves at most 38 uW on the workload. Unlike a flavor swap it
changes the cell's footprint and pin shapes, so each change needs its nets
routed again, and an ECO route on this block takes about 45 minutes and 49
GB in its first pass alone (run I). That does not pay for 38 uW, so no
drive-strength round is run.
