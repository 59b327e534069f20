=================
Run record: run H
=================

1 What changed
==============

Run H is the first ``make signoff`` run from synthesis on committed files
since run E, made on a new machine with an empty build folder, in a checkout
of commit bc66e60 with twelve threads (``NUM_CORES=12``). Its RTL, scripts
and settings up to the route stage are those of run G. The ECO stage has one
repair round and one threshold round (``ECO_ROUNDS = repair vt``). The
repair round keeps a hold margin of 12 ps on its estimate of the new wires
(``ECO_HOLD_MARGIN``), since run F's round lost 7.6 ps of its 5 ps margin and
run G's 5.4 ps once they were routed and extracted. Run G's second repair
round, which this margin replaces, stopped on scan enable pins without an
access point (``DRT-1231``, *Run record: run G*, section 4).

2 Synthesis to the route stage
==============================

Synthesis, floorplan and placement took 25 minutes together. The tree
stage's figures equal run G's: port skew 36.0 ps at the slow corner and 15.8
ps at the fast one on placement estimates, setup +40.0 ps and hold +5.0 ps
after repair, and 4,668 hold buffers. The route stage's router left 67,976
violations after its first pass and 10,509 after its second, as in run G, in
1 h 5 min with a peak of 47.6 GB. The flow thus repeats exactly at twelve
threads on another machine of the same kind.

3 ECO rounds
============

The repair round read the route stage's extraction as run G's first round
did, setup +3.3 ps and hold -31.4 ps, and added the same 26 clock buffers and
42 slew buffers. With the hold margin at 12 ps instead of 5 ps it inserted
8,751 hold buffers instead of 629.

.. code-block:: text

   eco: before repair
   worst slack max 3.27
   worst slack min -31.42
   eco: 16 clock nets over 50 ps, 26 clock buffers added
   [INFO RSZ-0032] Inserted 8751 hold buffers.
   eco: after repair, new wires estimated
   worst slack max 25.27
   worst slack min 12.00
   eco: 8826 new, resized or moved cells, 17554 nets routed again

Most scan links and many short register paths have 5 to 12 ps of hold slack
at the fast corner once the tree is built, so the wider margin buffers them
all. The tree stage's 4,668 hold buffers and these give 13,419, more than run
E's 10,920, against the aim of half of run E's. A margin that covers only the
loss on the round's own new wires would need a second round on the routed
database, which is what stopped run G.

The round's route kept every other wire and ended with no violation.

=============================== ============ ============ ===================
Step                            Time         Violations   Memory (router)
=============================== ============ ============ ===================
Pin access                      5 min 20 s                2.6 GB
Changed nets                    20 min 39 s  20,551       peak 47.5 GB
Pass 0 around violations        29 min 33 s  6,241        40.6 GB
Pass 1                          9 min 11 s   108
Pass 2                          29 s         3
Pass 3                          2 s          0
=============================== ============ ============ ===================

The route session took 1 h 7 min, against 1 h 13 min for run G's round of
1,393 nets, and the whole ECO stage with both extractions 1 h 21 min. The
threshold round then read the routed round's extraction and swapped 99
cells to SLVT (4 slew drivers and 95 cells of 22 endpoints):

.. code-block:: text

   eco_vt: before
   worst slack max -3.30
   worst slack min 4.65
   eco_vt: after
   worst slack max 40.54
   worst slack min 4.65
   eco_vt: 99 cells swapped, 0 kept for hold, SLVT 5.74% of 173606 cells

Hold thus read +4.65 ps after routing and extraction, 7.35 ps below the
round's estimate, which the 12 ps margin covered.

4 Sign-off of the 850 MHz revision
==================================

The final stage wrote the GDS. A full sign-off run read it in 69 minutes
with eleven cores and ended in SIGNOFF PASS, with 28 checks passed and none
failed (``runs/signoff_run_h.txt``). It was made with ``--record``, so
``runs/signoff.csv`` now holds run H's figures. The run was made with the
configuration's pending rows taken out, since every one of them named an
older run. The main figures are listed below.

=============================== ====================== ======================
Figure (sign-off)               Run F                  Run H
=============================== ====================== ======================
Setup WNS, func, slow           +50.4 ps               +40.5 ps
Setup WNS, func, typical / fast                        +208.0 / +277.1 ps
Setup WNS, shift, slow                                 +309.3 ps
Hold WNS, fast, both modes      -2.6 ps                +4.6 ps
Hold WNS, slow / typical                               +12.8 / +16.8 ps
Port skew, clk_core             20.4 ps                33.1 ps (bar 58.8 ps)
Clock slew                      39.3 ps                35.5 ps
Routing rule violations         170                    0
DRC, classes beyond stock       18 shapes              0
Static IR drop                                         2.87% (20.1 mV)
Power on the workload, typical                         123.2 mW, 94.3 mW macros
Placed cells                                           165,408
Die area                        75,173 um2             75,173 um2
Verdict                         SIGNOFF FAIL           SIGNOFF PASS
=============================== ====================== ======================

The drc check ran its deck on 157 of the die's 782 windows, as it does for
every block of this size, and set aside 81,378 markers in 17 rules that
stock blocks break too. The routing check reads the whole die.

5 The 880 MHz revision
======================

``make final-880`` ran its threshold round on run H's final database under
the 880 MHz constraints, on four threads beside the base sign-off. The
round's session read setup at +1.5 ps and hold at -1.9 ps on its own
extraction, and put 16 cells of one endpoint on SLVT:

.. code-block:: text

   eco_vt: before
   worst slack max 1.54
   worst slack min -1.91
   eco_vt: pass 0, 1 endpoints under 5 ps, 16 cells to SLVT
   eco_vt: after
   worst slack max 6.00
   worst slack min -1.91
   eco_vt: 16 cells swapped, 0 kept for hold, SLVT 5.75% of 173606 cells

The round took 6 min 35 s with its extraction, and the final stage 10 min.
Sign-off reads hold on the same database at +4.6 ps (fast) and +12.8 ps
(slow). The round's -1.9 ps is a slow-corner figure, and it was traced
afterwards in a separate openroad session that loaded the round's final database
and its extraction as the round does. The failing path is the same one that
sign-off reads at +12.8 ps, from the input axi_rdata[35] to
u_axi_master.u_r_buffer.skid_data[35]. Its input delay is referenced to a
register clock pin that the constraints choose near the mean clock arrival.
With both corners loaded, the round's session chose
g_bank[0].u_refcount_bank.g_slot[7].stored[17], whose early arrival at the
slow corner is 501.6 ps. Sign-off reads one corner a session and chose
u_commit_unit.g_record[2].record_slot[72] at the slow corner, at 516.3 ps, so
the input data arrives 14.7 ps later there. At the fast corner the round's
session reads +3.6 ps against sign-off's +4.6 ps. The flow's ECO sessions
therefore judge input hold at the slow corner against an earlier reference,
which is pessimistic, and sign-off's figure stands.

.. code-block:: text

   flow session, slow   clock network delay 501.58, input external delay, slack -1.91 (VIOLATED)
   sign-off, SS         record_slot[72]/CLK 0.5163, input external delay 0.5163, hold slack +0.0128

A sign-off run of ``signoff/clone_engine_880.toml``
limited to the groups frozen, slack, clocks, electrical, sdc, rtl and equiv
passed every one of them. Its goals check failed only because the figures it
compares come from groups that the run left out. The full sign-off run that
followed, with ``--record``, ended in SIGNOFF PASS with 29 checks passed
(``runs/signoff_rev880_run_h.txt``), with the figures below.

======================================= ==================================
Figure (sign-off, 880 MHz)              Round 1 on run H
======================================= ==================================
Setup WNS, func, slow / typical / fast  +6.0 / +189.0 / +258.1 ps
Setup WNS, shift, slow                  +269.3 ps
Hold WNS, slow / typical / fast         +12.8 / +16.8 / +4.6 ps
Port skew, clk_core                     33.1 ps (bar 56.8 ps)
Cells added, moved, removed, resized    0, 0, 0, 16
Nets rerouted                           0
SLVT share (the round's count)          5.75%
Static IR drop                          2.95% (VSS), 2.21% (VDD)
Power on the workload, typical          125.7 mW
======================================= ==================================

``make check-frozen`` found the 17 macros and 188,427 supply shapes of the
round's final database equal to the base's.

The 20 worst setup endpoints at the slow corner and the 20 worst hold
endpoints at the fast corner are in ``runs/run_h_paths.txt``. Setup is
limited by the in-flight table's state flops and the enables of its entry
clock gates (+40.5 to +57.8 ps), fed from the tag SRAM's read data and the
fill index. The worst hold endpoint is a scan input of a write-back buffer
flop (+4.6 ps), and the rest lie at +8.6 ps and above.

6 The project's checks and what was not run
===========================================

``make check-targets`` on the final database passed every target but the
port-register skew, which read 43.6 ps at the slow corner against the
project's 30 ps (23.4 ps at the fast corner). That miss stays in
``signoff/pending``. Its other figures are 17 of 17 SRAMs ahead of their
flops (worst 0.0 ps, mean 25.0 ps), 13,419 hold buffers, SLVT at 6.0% of
165,408 cells, utilization 56.2%, channels at 46.2%, 52.5% and 39.5%, and
1,743 reserved M7 tracks with no shape on them. The scan shift through every
chain and the four-state reset check passed on the final netlist, and the
hand-off views of both revisions were written (``make views``).

``make signoff`` was not run as one command to its end. Its flow ran from
synthesis to the final stage, and was then stopped so that the base
revision's sign-off could run beside the 880 MHz round, on eleven and four
cores. The steps that followed are those that ``make signoff`` runs, started
by hand with the same configurations and targets, and the 880 MHz sign-off
was first run on seven check groups alone, then in full.

The bad inputs of the frozen check (a moved macro, a removed strap) and of
the netlist checks (a gate with test enable low, an unstitched flop, a copy
valid without reset) each failed as they must on run H's databases, and so
did every bad input of the target check (``target-cases``). The correlation
table of the worst endpoints by stage was not made for run H.
