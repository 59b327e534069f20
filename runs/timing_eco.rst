===============================
Run record: first timing ECO
===============================

1 Why the flow's timing disagreed with sign-off's
=================================================

Sign-off read run E's final database at -141.9 ps of setup slack (func, slow
corner) and -29.0 ps of hold slack (fast corner). The project's own target
check read +105.8 ps of setup slack on the same database. Both sessions ran
the same extraction (OpenRCX with the platform's rules). The difference lay
in how the result reached the timer, as a side-by-side report of one path
showed. The project's check used the parasitics in the session that extracted
them, and sign-off writes a SPEF and reads it back.

.. code-block:: text

   project's check, in-session extraction
        Cap     Slew     Delay      Time   Description
     5.8085  15.1496   26.5306  234.7281 ^ clkbuf_2_0_0_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
     4.6468  14.0024   26.5285  316.8823 ^ clkbuf_7_28__f_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
                               343.2366 ^ g_bank[2].u_refcount_bank.pre_pending[0]$_DFF_P_/CLK

   sign-off, SPEF read back
    25.8068   0.0385    0.0414    0.3641 ^ clkbuf_2_0_0_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
     7.9278   0.0227    0.0915    0.5564 ^ clkbuf_7_28__f_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
                                  0.5900 ^ g_bank[2].u_refcount_bank.pre_pending[0]$_DFF_P_/CLK

In the session the loads held little more than the pin capacitance, so the
coupling capacitance of the extraction was not counted. Sign-off also gives
the cut layers the kit's via resistances, which the technology LEF lacks.
With both (``flow/cut_resistance.tcl``, a SPEF read into each corner), the
ECO's first report equals sign-off's to the picosecond, and the target check
reads -141.9 ps on run E's final database.

.. code-block:: text

   eco: before repair
   worst slack max -141.93
   worst slack min -29.03
   tns max -8759.61
   tns min -2569.58

The register tree reaches the flops about 200 ps after the clock gates of the
in-flight table's entries, which hang on the macro tree. Setup at those gates'
enables (a clock gating check) was the worst path, from
``pre_pending[0]`` of bank 2 through the table's match logic. Every step of
the flow before sign-off had read these paths with far less clock latency, so
the tree stage's repair never saw them.

2 The ECO
=========

``flow/eco.tcl`` repaired run E's filled, routed database with the extracted
parasitics, in the order of the stage's description (the flow document,
section 7.2).

================================= ==========================================
Step                              Result
================================= ==========================================
Signal slew and capacitance       30 nets, 28 buffers, 1 cell resized
Clock pins over 50 ps (slow)      40 nets, 58 tree buffers
Setup, 10 ps margin               652 endpoints, 281 cells resized (29 up,
                                  252 to a faster Vt), 7 pin swaps
Hold, 5 ps margin                 1,170 endpoints, 1,162 hold buffers
Cells new, resized or moved       1,506 of about 160,000
Nets routed again                 3,218
================================= ==========================================

With the new wires estimated, before routing, the session read:

.. code-block:: text

   eco: after repair, new wires estimated
   worst slack max 10.04
   worst slack min 5.00
   tns max 0.00
   tns min 0.00
   eco: 0 clock pins over 50 ps after repair

The extraction session took 2 minutes and the repair session 8.5 minutes, the latter with fourteen threads.

3 Routing after the ECO
=======================

The first attempt routed in the same session as the repair. Its router held
46 GB at a tenth of the first pass, beside the timing graph and two corners of
parasitics, and the machine went into swap; it was stopped. The router moved
to a session of its own (``flow/eco_route.tcl``). There, with the old signal
wires still in the database, the router held 49 GB at a tenth of the first
pass (19 GB in the route stage, whose database had no detailed wires), and
that attempt was stopped too. The session now removes the signal wires and
routes every net from its guides, as the route stage does.

With twelve threads, beside the 40 GiB swap file, the router's two passes
went as below, against run E's route stage.

=========== ============================ ============================
Pass        Run E (route stage)          Run E1 (ECO)
=========== ============================ ============================
0           1 h 05 min, 75,794           1 h 22 min, 76,933
1           1 h 24 min, 12,505           1 h 55 min, 12,342
=========== ============================ ============================

The figure after each pass is the router's count of violations. The router
peaked at 47,732 MB (48.9 GB resident), and up to 19 GiB of swap was in use during the second
pass, which ran about 1.4 times as long as run E's.

4 Run E1 after routing
======================

The final stage took the ECO's routed database to GDS (run E1). Its timing
was read in a session of the project's own, with the extraction of section 1
(kit's via resistances, SPEF read into both corners, ``constraints/func.sdc``),
and with ``make check-targets``. Sign-off has not read run E1.

=============================== ====================== ======================
Figure                          Run E (sign-off)       Run E1 (own reading)
=============================== ====================== ======================
Setup WNS, slow                 -141.9 ps              -27.5 ps
Setup TNS                       -8.76 ns               -67.7 ps
Setup endpoints violating       471                    6
Hold WNS                        -29.0 ps (fast)        -19.4 ps (slow)
Hold endpoints violating        308 (fast)             70
Clock pins over 60 ps (slow)    113 (typical)          0, worst 50.0 ps
Signal pins over 0.32 ns (slow) 167                    60, worst 0.530 ns
Router violations               12,505                 12,342
Cells                           160,429                161,677
SLVT share                      6.8%                   6.9%
Hold buffers                    10,920                 12,082
=============================== ====================== ======================

The repair read the ECO's new wires as estimates, and after routing 6 setup
and 70 hold endpoints miss; their cause has not been read path by path. The worst slew pins sit on the
nets into bit 126 of the fill and beat data registers. A second round on run
E1 (the ECO repeated on its routed database) is the next step, and each round
costs about 3.5 hours of routing at this size.

5 Sign-off of run E1
====================

Sign-off read run E1 in both modes (``runs/signoff_run_e1.txt``) and ended
SIGNOFF FAIL with 21 checks passed. Its setup and hold equal the project's own
reading, which confirms the extraction of section 1. Clock slew and port skew
now pass sign-off's bars, and gate simulation passes with the corrected bench.
The figures are compared with run E's below.

=============================== ====================== ======================
Figure (sign-off)               Run E                  Run E1
=============================== ====================== ======================
Setup WNS, func, slow           -141.9 ps              -27.5 ps
Hold WNS, slow, typical, fast   -16.2, -24.9, -29.0 ps -11.0, -15.0, -19.4 ps
Hold endpoints, fast            308                    69
Slew pins over 0.32 ns, slow    167                    50
Capacitance pins over limit     none                   2 (28 fF at wire37070)
Port skew clk_core, slow        62.5 ps                57.3 ps (bar 58.8 ps)
Clock slew, typical             178.0 ps               44.9 ps
Routing rule violations         9,729                  9,649
Shorts (lvs)                    493                    481
DRC markers beyond stock        245                    249
Gate simulation                 0 of 22                22 of 22
=============================== ====================== ======================

6 Second round (run E2)
=======================

The second round ran the ECO again on run E1's routed database, with the
round structure of commit 23cac4e: extraction, repair, and a router session
that keeps every wire the repair did not remove. It read -27.51 / -19.37 ps
before repair, found 12 slew violations (10 buffers in 12 nets), resized 35
cells (32 by Vt) and inserted 353 hold buffers, and ended at +10.08 / +5.00 ps
with the new wires estimated. 401 cells were new, resized or moved, and 856
nets lost their wires.

The router was stepped by hand: one pass that rips up only nets without
wires, then passes around violations. Its lines are below.

::

  [INFO DRT-0267] cpu time = 01:35:38, elapsed time = 00:08:30, memory = 2510.50 (MB)   (pin access)
  [INFO DRT-0267] cpu time = 12:07:06, elapsed time = 01:10:32, memory = 43406.07 (MB), peak = 47041.07 (MB)
  eco_route: changed nets routed, 16209 violations, 4232 s

The pass that routes only the changed nets still visits every worker of the
die, and took 1 h 11 min and 47 GB with twelve threads, against 1 h 22 min
for the first pass of a full route. Its cost is the workers' set-up over the
whole block, not the 856 nets. It counted 16,209 violations against the
12,342 that run E1's last full pass left; the count was not split into old and
new wires. The passes around violations then brought the block to none, as
the lines below show.

::

  eco_route: pass 0, 16209 to 1463 violations, 4905 s
  eco_route: pass 1, 1463 to 57 violations, 992 s
  eco_route: pass 2, 57 to 14 violations, 170 s
  eco_route: pass 3, 14 to 14 violations, 122 s
  eco_route: pass 4, 14 to 0 violations, 1332 s
  Elapsed (wall clock) time (h:mm:ss or m:ss): 3:26:12
  Maximum resident set size (kbytes): 48170052

The router's passes, their time and their memory are listed below.

=============================== ============ ============ ============
Pass                            Time         Memory (MB)  Violations
=============================== ============ ============ ============
Pin access                      8 min 30 s   2,511
Changed nets only               1 h 11 min   47,041 peak  16,209
Around violations, 0            1 h 22 min   36,626       1,463
Around violations, 1            16 min 32 s  38,159       57
Around violations, 2            2 min 49 s   38,139       14
Around violations, 3            2 min 01 s   38,269       14
Around violations, 4            22 min 12 s  39,986       0
=============================== ============ ============ ============

This is the first routed database of the block with no router violation.
The whole session took 3 h 26 min, as long as run E1's full reroute, and its
cost lay in the first two passes, which visit the whole die. From the third
pass on the router worked only around violations, and those passes took 2 to
22 minutes.

7 Sign-off of run E2
====================

Sign-off read run E2's final database in two partial runs
(``runs/signoff_run_e2.txt``). The figures are compared with run E1's below.

=============================== ====================== ======================
Figure (sign-off)               Run E1                 Run E2
=============================== ====================== ======================
Setup WNS, func, slow           -27.5 ps, 6 endpoints  -13.5 ps, 1 endpoint
Hold WNS, every corner          -19.4 ps (fast)        met
Slew pins over 0.32 ns, slow    50                     19, worst 0.392 ns
Capacitance pins over limit     2                      none
Routing rule violations         9,649                  none
Shorts (lvs)                    481                    none
DRC markers beyond stock        249                    none
=============================== ====================== ======================

The one setup miss runs from the read data of bank 2's tag SRAM into the
enable of in-flight entry 11's clock gate, a gating check of the kind that
section 1 describes. The slew pins left sit on the nets that repair_design
did not take up.

8 Third round (run E3)
======================

The third round swapped threshold flavors on run E2's routed database with
``flow/eco_vt.tcl`` of commit dc84cbb, and routed nothing. It read the
extracted timing first, then swapped the drivers of nets with slew over
250 ps to SLVT and every cell on a path under 40 ps of setup slack, the margin
that the plan keeps for the 880 MHz revision. Its lines are below.

::

  eco_vt: before
  worst slack max -13.51
  worst slack min 2.41
  eco_vt: 128 drivers of nets over 250 ps to SLVT
  eco_vt: pass 0, 255 endpoints under 40 ps, 895 cells to SLVT
  eco_vt: pass 0, 2 cells restored for hold
  eco_vt: pass 1, 0 endpoints under 40 ps, 0 cells to SLVT
  eco_vt: after
  worst slack max 41.01
  worst slack min 2.41
  eco_vt: 1021 cells swapped, 2 kept for hold, SLVT 7.17% of 170238 cells

The session took 3 min 41 s. The swaps keep every cell's place and pin
shapes, so every wire of run E2 stands, and ``final`` wrote the GDS from the
swapped database. The target check on the final database read the figures
below (``make check-targets``).

=============================== ====================== ======================
Figure (``make check-targets``) Run E2                 Run E3
=============================== ====================== ======================
Setup margin, func, slow        -13.5 ps               +41.0 ps
SLVT share                      6.9% of 162,040        7.5% of 162,040
Port skew of clk_core, slow     116.3 ps               116.3 ps
SRAM clock advance, worst       -15.5 ps               -15.5 ps
Hold buffers                    12,435                 12,435
=============================== ====================== ======================

Two pins stay over the slew limit in the flow's own timing, the D inputs of
``fill_buffer_data[32]`` in banks 0 and 1 (358 ps), where the wire and not
the driver sets the slew. A threshold swap cannot mend them.

9 Sign-off of run E3
====================

A full sign-off run read run E3's final database (``runs/signoff_run_e3.txt``):
SIGNOFF FAIL, with 25 checks passed. Setup and hold pass at every corner in
both modes, for the first time on this block. The verdict is FAIL only
because the pending row of the slack check no longer matched a failure, and
rtl, electrical and record stay open. The figures are compared with run E2's
below.

=============================== ====================== ======================
Figure (sign-off)               Run E2                 Run E3
=============================== ====================== ======================
Setup WNS, func, slow           -13.5 ps, 1 endpoint   +41.0 ps
Hold WNS, every corner          met (+2.4 ps)          +2.4 ps (fast)
Slew pins over 0.32 ns, slow    19, worst 0.392 ns     2, 0.358 ns
Routing, DRC, LVS               pass                   pass
Port skew (sign-off's bar)      57.4 ps                57.4 ps
=============================== ====================== ======================

The two slew pins left are the D inputs of ``fill_buffer_data[32]`` in banks
0 and 1, on net ``net21627``. Its driver ``place21645`` was already swapped to
``BUFx5_ASAP7_75t_SL``, and the net runs from bank 0 through bank 1 to the
walker's ``beat_data[32]``, so the wire sets the slew.

10 Slew round, stopped (run E4)
===============================

A fourth round of the new kind ``slew`` (commit a091ad3) took run E3 to
``repair_design`` alone, with the flow's slew margin of 25%, and then to the
router. The repair found 133 nets over 240 ps, inserted 156 buffers in 128
nets and resized 8 cells, and the timing after it was unchanged at +41.0 and
+2.4 ps with the new wires estimated. 164 cells were new, resized or moved and
295 nets lost their wires.

The router's pin access took 24 min on eight threads beside two sign-off
runs. Its first pass, which routes only the nets without wires, had not
reported its first tenth of the workers after 15 minutes and had reached
20 GB, so it again visited every worker of the die, as in run E2. It was
stopped, because the route and the sign-off after it would not have ended in
the time at hand. The base revision stays at run E3, and the slew round stays
in ``ECO_ROUNDS`` for the next full run.

11 Not run
==========

Four of the seven bad inputs of the target check were not run again with the
new extraction. The flow's own IR report at the final stage uses the stock
sources and is not the sign-off figure.
