==================================================
Run record: power recovery of the 880 MHz revision
==================================================

1 Start
=======

Release 1.0's 880 MHz revision is run I's base database after one threshold
round of 16 swaps to SLVT (``runs/run_i.rst``). Its worst setup slack is
+6.0 ps at the slow corner, but +189.0 ps at the typical corner and +258.1 ps
at the fast one, and most endpoints at the slow corner are far from critical.
Synthesis maps over a third of the cells to LVT and SLVT, and every register
is LVT, so cells off the critical cones can take a slower flavor.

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
total equals sign-off's 125.7 mW. The slow and fast corners read leakage on
sign-off's parasitics of those corners, and the slow one also reads each
cell's setup slack under the 880 MHz functional constraints.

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

3 Margin and trial
==================

The round reads timing in the same kind of session as the threshold round:
the routed database, the 880 MHz constraints with ``scan_en`` free, and the
flow's own extraction at both corners. Its endpoints were set against the
tables of run I's release sign-off run by ``scripts/estimate_error.py``, on
release 1.0's database before any swap. The lines are below (slack in ps).

::

  check  corner  endpoints  worst session  worst sign-off  largest optimism  largest pessimism
  setup  slow        10801           6.00            6.00             16.99             -16.99
         most optimistic at g_bank[0].u_refcount_bank.operand[126]$_DFF_P_/SI (137.51 against 120.52)
  hold   slow        16424          -1.91           12.84              0.00             -14.74
  hold   fast        45481           3.56            4.64              8.04              -8.04
         most optimistic at scan_out[10] (43.31 against 35.27)

Register-to-register paths read exactly as sign-off reads them, since the
flow's extraction and sign-off's give the same slack on every cell. Paths
from input ports read 16.99 ps optimistic, and paths to output ports as much
pessimistic, because the constraints count the port delays from the
register nearest the mean clock arrival, and the session picks it before
the parasitics are read (sign-off picks it with them). The round's setup
margin is therefore 17 ps on every path (``REV880_RECOVER_SETUP_MARGIN``).
The session's hold reading at the slow corner is the pessimistic one of
``runs/run_h.rst``, section 5. A swap only slows cells down, so hold can only
lose slack through a change of slew, and the round puts back every swap on a
hold path under 3 ps that lost slack at either corner.

A first trial with a 2 ps margin swapped 56,083 cells and then read -2,500 ps
of setup in its own session, while a new session on the database it wrote
read -14.07 ps, on ``u_axi_master.u_r_buffer.out_data[30]`` from
``axi_rdata[30]``. The trial had swapped one of the two registers that the
constraints chose as the port delays' reference, and OpenSTA then keeps
those delays on a pin that no longer exists. The round now keeps both
reference registers at their flavor and stops if the constraints chose
none. A first version of the measurement took the clock network from the
activity that a defined clock sets, which also marks 757 cells on paths
from SRAM outputs, so the measurement and the round both trace it through
the netlist instead (``flow/clock_cells.tcl``).

4 Recovery round
================

The round is ``flow/eco_recover.tcl``, run by ``make final-880`` as the
second round of the revision (``REV880_ROUNDS = vt recover``) on the
threshold round's database (``5_4_eco1_route.odb``), after an extraction of
its own. Each pass takes every candidate with at least the pass's threshold
of setup slack over the 17 ps margin one flavor slower, and then puts back
that pass's swaps on every path that ends under the setup margin, on every
hold path under 3 ps that lost slack at either corner, and on every driver
whose loads' slew passes 250 ps, until no such path is left. Candidates are
the logic cells and registers at LVT or SLVT outside the clock network; the
two registers that the constraints chose as the port delays' reference are
kept. Its lines are below.

::

  eco_recover: before
  worst slack max 6.00
  worst slack min -1.91
  eco_recover: 5077 clock network cells kept
  eco_recover: 2 port reference registers kept
  eco_recover: 59457 candidates (logic register at LVT or SLVT)
  eco_recover: 1 hold endpoints under 3 ps before
  eco_recover: threshold 300 ps, 41951 cells one step slower, 60 put back, 41891 kept
  eco_recover: threshold 150 ps, 11650 cells one step slower, 142 put back, 11508 kept
  eco_recover: threshold 80 ps, 6481 cells one step slower, 821 put back, 5660 kept
  eco_recover: threshold 40 ps, 3629 cells one step slower, 1548 put back, 2081 kept
  eco_recover: threshold 20 ps, 1639 cells one step slower, 1254 put back, 385 kept
  eco_recover: threshold 10 ps, 746 cells one step slower, 661 put back, 85 kept
  eco_recover: after
  worst slack max -2477.59
  worst slack min 3.56
  eco_recover: 48027 cells L to R
  eco_recover: 1585 cells SL to L
  eco_recover: 5999 cells SL to R
  eco_recover: 55611 cells swapped, 4486 held at their flavor, RVT 154898, LVT 16294, SLVT 2397 of 173606 cells (SLVT 1.38%)

The round swapped 55,611 cells and changed no pin shape, so nothing was
routed. Its extraction took 1 min 42 s and its session 12 min 11 s with
eight threads, and the whole of ``make final-880``, with the threshold round
and the GDS, took about 38 minutes.

The round's own reading after its passes, -2,477.59 ps of setup, is wrong.
It is not at the slow corner, where the round's endpoints read +7.26 ps at
worst, and a new session on the database the round wrote reads +2.60 ps
setup and +12.27 ps hold at worst, where sign-off reads +4.27 ps and
+12.01 ps (section 5). The trial met the same reading with the port
reference registers swapped, and it stayed with them kept, so its cause is
something else in the session's incremental timing after many swaps. It was
not found. A later round should read its result in a new session before it
writes the database.

The round's endpoints after its passes were set against sign-off's tables of
its result (``scripts/estimate_error.py``), for the endpoints that sign-off
reads under 100 ps. The lines are below.

::

  check  corner  start     endpoints  worst session  worst sign-off  largest optimism  largest pessimism
  hold   fast    port            292           3.56           12.01              0.01              -8.45
  hold   fast    register      35655          12.27           12.27              5.69              -6.74
  hold   slow    port             14          15.10           31.01              0.04             -15.90
  hold   slow    register         38          31.02           31.02              0.00              -0.00
  setup  slow    port             52          20.25            4.27             15.98              15.98
  setup  slow    register       8315           7.26            7.26              0.00             -15.98

The round's measured setup error on its own result is therefore 15.98 ps
optimistic on paths from input ports and none on register paths (the
pessimistic rows end at output ports), within its 17 ps margin, and the
worst endpoint, ``u_axi_master.u_w_buffer.u_skid_gate.u_cell/ENA`` from
``axi_wready``, keeps +4.27 ps at sign-off. A session that reads the
parasitics before the constraints chooses its reference register from
extracted arrivals and read +4.05 ps there, 0.22 ps from sign-off, so a
later round can keep a margin of a few picoseconds instead of 17.

5 Sign-off
==========

Sign-off read the round's final database with ``signoff/clone_engine_880.toml``
and the release bars, and ended in SIGNOFF PASS with 30 checks passed
(``runs/signoff_release_880_run_j.txt``). Its ``record`` check compared the
main figures with release 1.0's and found them within 2%, and a second run
with ``--record`` wrote the new ones to ``runs/signoff.csv``. The lines of
both verdicts are below.

::

  PASS  frozen       8 of 8 items passed, 491 s
  PASS  slack        42 of 42 items passed, 1993 s
  PASS  ir           2 of 2 items passed, 3795 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS clone_engine_880: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS clone_engine_880: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The revision before and after the round is listed below, from sign-off's
release runs (run I before, run J after) and from ``make power-report`` on
each final database with the activity of its own sign-off run.

=======================================  ========================  =======================
Figure                                   Release 1.0 (I)           Release 1.1 (J)
=======================================  ========================  =======================
Setup WNS, func, SS / TT / FF (ps)       +6.0 / +189.0 / +258.1    +4.3 / +152.6 / +237.3
Setup WNS, shift, SS / TT / FF (ps)      +269.3 / +526.5 / +672.5  +66.0 / +413.0 / +606.9
Hold WNS, SS / TT / FF, both modes (ps)  +12.8 / +16.8 / +4.6      +31.0 / +21.4 / +12.0
TNS, every corner and mode               0                         0
Power on the workload, TT                125.71 mW                 124.99 mW
Clock network / registers / logic (mW)   16.64 / 11.88 / 1.31      16.58 / 11.38 / 1.17
Leakage of the cells, TT / SS / FF (mW)  0.288 / 1.953 / 0.137     0.078 / 0.642 / 0.042
Cells RVT / LVT / SLVT                   100,872 / 54,555 / 9,981  154,898 / 8,113 / 2,397
Cells resized against the base           16                        55,604
Cells added, moved; nets rerouted        0, 0; 0                   0, 0; 0
Port skew at SS, sign-off                33.1 ps                   33.4 ps
Static IR drop, VDD / VSS                2.21% / 2.95%             2.20% / 2.94%
=======================================  ========================  =======================

The power figures in mW of the groups are sign-off's (clock, sequential and
combinational, the last with the hold buffers). The round took 0.72 mW off the
workload and two thirds of the cells' leakage at every corner, and the static
drop fell by less than 0.01 of a percentage point on each rail. Setup lost 1.7
ps at the slow corner, on a path from an input port, and the shift mode's
worst path, a register port crossing held to one core period, lost 203 ps and
keeps 66.0 ps. Hold gained at every corner, since every swap slows a cell
down. The port skew rose by 0.3 ps. A register's clock pin at RVT has about 3%
less capacitance than at LVT, which moves the arrivals a little, and the cause
of the 0.3 ps was not traced further. ``make check-frozen`` found the 17
macros and 188,427 supply shapes unchanged, and every other project check read
what run I read (``runs/project_checks_run_j.txt``).

6 How the run was made, and what went unchecked
===============================================

Run J was made in the build folder of run I, whose base revision it reuses.
``make final-880 NUM_CORES=8`` at commit 5fdf09d reran only the 880 MHz
stage (the threshold round, the recovery round, the fill and the GDS), in
about 38 minutes. Before it, the hash that names the stamps of the base
revision's ECO and final stages was corrected (finding 28 of *Clone engine:
design review*): it took in the text of the "880 MHz revision" section of
``flow/config.mk`` and no longer does. The "Timing ECO" section itself is
the same as release 1.0's, line for line, so the two stamps were renamed to
the new hash by hand and nothing of the base revision was built again. Its
database is run I's, which the ``[frozen]`` check reads as its start.

The sign-off runs of the revision were made one after the other: first
``--only slack,clocks,electrical,frozen`` on the round's result, which read
setup and hold before the full runs started (stopped once its timing tables
were written), then the release run (``runs/signoff_release_880_run_j.txt``)
beside a run with ``--record``, which sign-off does not allow in one run
with ``--release``. The project's checks (``make project-checks``) ran
beside them on one core (``runs/project_checks_run_j.txt``). With the
testbench among the locked files, ``signoff run --only lock`` passed on both
configurations (3 of 3 items for the base, 2 of 2 for the 880 MHz
revision), and ``signoff lock`` found none of the 31 locked files of
``tb/`` missing or changed.

What was not run or not checked:

- ``make signoff`` of release 1.1 from an empty build folder, and a new
  sign-off run of the 850 MHz revision, whose database, configuration and
  limits are release 1.0's.
- A new session of the recovery round that reads the parasitics before the
  constraints; the margin it would allow (section 4) is an estimate from
  one such session.
- The cause of the session's -2,477 ps reading after the passes (section
  4).
- The build of release 1.0's revision from this commit, ``make final-880
  REV880_ROUNDS=vt``.
- The hand-off views of the revision were written again by ``make views
  VIEWS_REVISION=880`` (19 minutes on one core), but were not compared with
  release 1.0's.
- The typical corner is read by sign-off only: the round's session has the
  slow and fast corners.
