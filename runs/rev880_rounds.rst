==========================================
Run record: the 880 MHz revision's rounds
==========================================

1 Start
=======

The 880 MHz revision starts from run E3, the base revision's final database
after its third ECO round, which swapped 1,021 cells to SLVT so that setup
kept 41.0 ps of margin at 850 MHz (``runs/timing_eco.rst``, section 8). Read
under the 880 MHz constraints (``flow/flow_880.sdc``) with its extraction, that
database met setup by 2.0 ps and hold by 2.4 ps. On run E2, before the base's
threshold round, the same reading gave -52.5 ps and -2,665 ps of TNS over 281
endpoints.

The base revision is not signed off (``signoff/pending``), so the rounds run on
the best routed database there is, as the requirements allow, and must be run
again on the base's final database once that signs off.

2 Round 1
=========

Round 1 is a threshold round (``flow/eco_vt.tcl`` of commit dc84cbb, setup
margin ``REV880_SETUP_MARGIN`` of 5 ps), run with the recipe of
``make final-880`` in the flow variant ``880``. Its lines are below.

::

  eco_vt: before
  worst slack max 2.01
  worst slack min 2.41
  eco_vt: 1 drivers of nets over 250 ps to SLVT
  eco_vt: pass 0, 8 endpoints under 5 ps, 55 cells to SLVT
  eco_vt: pass 0, 1 cells restored for hold
  eco_vt: pass 1, 0 endpoints under 5 ps, 0 cells to SLVT
  eco_vt: after
  worst slack max 5.38
  worst slack min 2.41
  eco_vt: 55 cells swapped, 1 kept for hold, SLVT 7.21% of 170238 cells

The round changed no pin shape, so nothing was routed. Extraction took 1 min
33 s and the round's session 4 min 41 s (5.7 GB), and ``final`` then wrote the GDS in
15 min 27 s.

3 Sign-off of round 1
=====================

Sign-off read the round's final database with ``signoff/clone_engine_880.toml``
(``runs/signoff_rev880_round1.txt``). Its slack at every corner and mode is
listed below in picoseconds. Every TNS is 0.

======= ========= ========= ========= =========
Corner  Setup,    Hold,     Setup,    Hold,
        func      func      shift     shift
======= ========= ========= ========= =========
SS      +5.4      +6.3      +184.2    +6.3
TT      +171.8    +7.8      +445.1    +7.8
FF      +246.0    +2.4      +578.6    +2.4
======= ========= ========= ========= =========

The touch count against the base revision's 162,040 placed cells is listed
below, from sign-off's ``[frozen]`` figures with run E3's final database as
start.

=============================== ============ ============ ============
Figure                          Round 1      All rounds   Cap
=============================== ============ ============ ============
Cells added                     0            0
Cells moved                     0            0
Added or moved                  0            0 (0.0%)     4,861 (3%)
Cells resized (threshold swaps) 55           55
Nets rerouted                   0            0
SLVT share                      7.21%        7.21%        25%
Route time and memory           none         none
=============================== ============ ============ ============

``[frozen]`` passed all eight items (logic, clock tree, pins, pin order,
outline, M8, V8 and M9 unchanged), and ``make check-frozen`` found the 17
macros and 188,501 supply shapes unchanged.

Sign-off's verdict was SIGNOFF FAIL, with 21 checks passed. The failures and
their causes are below.

* ``clocks``: port skew of ``clk_core`` 57.4 ps against sign-off's bar of
  56.8 ps, 5% of the shorter period. The tree is frozen and is run E's, whose
  skew passes the base's bar of 58.8 ps. Only a new base tree mends it (trial
  G, ``runs/trial_g_clock_tree.rst``, read 27.4 ps).
* ``electrical``: the two pins of the base revision, the D inputs of
  ``fill_buffer_data[32]`` in banks 0 and 1 (0.358 ns at the slow corner),
  on a wire-bound net that a threshold swap cannot mend.
* ``rtl``: the base revision's synthesis of run E, as in the base.
* ``power`` and ``ir``: the workload ran at the base's 1.176 ns. The
  configuration now passes ``+period_ns=1.136`` (commit a091ad3).
* ``drc`` and ``lvs``: the run started before ``final`` had written the GDS,
  so both found no file. They were run again on the GDS (section 4).
* ``gatesim``: the new ``writeback_stall`` phase of the bench was being
  written while the run read the bench, and failed on both netlists. It was
  run again on the committed bench (section 4).
* ``record``: no figure of this configuration is recorded yet.

4 Checks run again
==================

The checks that the first run could not judge were run again from a clean
checkout of commit a091ad3 (``runs/signoff_rev880_round1.txt``). Every one
passed, as listed below.

=============== ============================================================
Check           Outcome
=============== ============================================================
``gatesim``     22 of 22 runs pass on the synthesized and final netlists
``power``       124.5 mW on the workload at 1.136 ns, typical corner
``ir``          2.95% worst static drop, within 3%
``drc``         3 of 3 items pass
``lvs``         7 of 7 items pass
=============== ============================================================

With those, the round's open checks are clocks (port skew), electrical (two
slew pins), rtl and record, each in ``signoff/pending``.
