==================
Clone engine: runs
==================

Each run that decided something is listed below, with its record. Timing is
at the slow corner for setup and the fast corner for hold, from the flow's own
analysis before extraction, with ideal clocks up to placement and propagated
clocks after the tree. The first two runs had eight banks and the RTL of their
day, and the later ones six banks and the commit given. Areas are cells and
macros; that of the six-bank placement is taken from its utilization of 52.2%
of a 78,856 um2 core, and that of the size pass from synthesis. Run E is the
first run routed in detail, and its row gives sign-off's figures.

=================== ================== ========= ========= ========= ======== === ========== ====================
Run                 Stage reached      WNS       TNS       Hold WNS  Overflow DRC Area (um2) Record
=================== ================== ========= ========= ========= ======== === ========== ====================
First synthesis (8) synthesis                                                     51,270     first_synthesis.rst
First placement (8) detailed placement -246.8 ps -2,429 ns -9.2 ps                56,780     first_placement.rst
Six banks, placed   detailed placement -8.6 ps   -16.5 ps  -10.2 ps               41,160     placement_6banks.rst
First tree          clock tree         -127.0 ps           -143.7 ps                         clock_tree_trial.rst
Run A (1f6d611)     global route       +0.14 ps  0         -57.9 ps  0                       route_trial.rst
Size pass (4504e32) synthesis                                                     34,880     size_pass.rst
Run B placed        detailed placement +29.6 ps  0         -12.7 ps                          size_pass.rst
Run B (4504e32)     detailed route (x) +0.73 ps  0         -58.2 ps  0                       route_trial.rst
Run B, second route detailed route (y)                                                       route_trial.rst
Run C               clock tree (z)     +0.36 ps  0         +5.0 ps                           clock_tree_trial.rst
Run C, global route global route       -60.5 ps  -5.43 ns  -24.2 ps  0                       clock_tree_trial.rst
Run C, routed       detailed route (v)                                                       route_trial.rst
Run D               clock tree         -1.3 ps             +5.0 ps                           clock_tree_trial.rst
Run E0 (9055503)    clock tree (w)     +0.3 ps             +5.0 ps                           clock_tree_trial.rst
Run E (9055503)     clock tree         -2.9 ps             +5.0 ps                           clock_tree_trial.rst
Run E, routed       GDS, sign-off (u)  -141.9 ps -8.76 ns  -29.0 ps  0        (u) 40,558     route_trial.rst
Run E1 (4a5b0a1)    GDS, sign-off (t)  -27.5 ps  -67.7 ps  -19.4 ps  0        249 40,693     timing_eco.rst
Run E2 (23cac4e)    GDS, sign-off (s)  -13.5 ps  -13.5 ps  met       0        0   40,730     timing_eco.rst
Run E3 (dc84cbb)    GDS, sign-off (r)  +41.0 ps  0         +2.4 ps   0        0   40,730     timing_eco.rst
Run E4 (a091ad3)    ECO route (q)                                                            timing_eco.rst
880 MHz, round 1    GDS, sign-off (p)  +5.4 ps   0         +2.4 ps   0        0   40,730     rev880_rounds.rst
Trial G (9c832d2)   clock tree (o)     +32.3 ps  0         +4.3 ps                           trial_g_clock_tree.rst
Run F (a091ad3)     global route (n)   +40.0 ps  0         +5.0 ps   0                       run_f.rst
Run F, routed       GDS, sign-off (m)  +50.4 ps  0         -2.6 ps   0        18  40,074     run_f.rst
Run G (cc08460)     ECO round 1 (l)    -2.1 ps   -3.0 ps   -0.4 ps   0                       run_g.rst
Run H (bc66e60)     GDS, sign-off (k)  +40.5 ps  0         +4.6 ps   0        0   40,905     run_h.rst
Run H, 880 MHz      GDS, sign-off (j)  +6.0 ps   0         +4.6 ps   0        0   40,905     run_h.rst
Run I (777cfbd)     GDS, sign-off (i)  +40.5 ps  0         +4.6 ps   0        0   40,905     run_i.rst
Run I, 880 MHz      GDS, sign-off (i)  +6.0 ps   0         +4.6 ps   0        0   40,905     run_i.rst
Run J, 880 MHz      GDS, sign-off (h)  +4.3 ps   0         +12.0 ps  0        0   40,905     rev880_recovery.rst
Run K (125ef01)     GDS, sign-off (g)  +40.3 ps  0         +8.3 ps   0        0   40,788     run_k.rst
Run K, 880 MHz (1)  GDS, sign-off (f)  -1.4 ps   -1.4 ps   +12.4 ps  0        0   40,788     run_k.rst
Run K, 880 MHz (2)  GDS, sign-off (e)  +5.8 ps   0         +11.1 ps  0        0   40,788     run_k.rst
Run L (e12cf9b)     GDS (d)                                                                  run_l.rst
=================== ================== ========= ========= ========= ======== === ========== ====================

(x) Stopped at 20% of the first pass of detailed routing, at 40.8 GB of
memory.

(y) The same database routed again with seven threads and jemalloc; stopped by
the kernel at 46.7 GiB in the last batch of the first pass, with over 90% of
the workers routed and 42,604 violations so far.

(v) With a 40 GiB swap file: the first pass ended after 1 h 44 min with
54,749 violations; the run was stopped in the second pass, and a restart was
lost to a machine restart, so no routed database was kept.

(w) Run E's placement without ``flow/balance.tcl``; not routed. Runs D, E0 and
E read their timing with ``make check-targets`` on the tree stage's database.

(u) Sign-off's own timing with extracted parasitics: setup at the slow
corner, hold at the fast one. The router left 12,505 violations after two
passes, which sign-off reads as 493 shorts and 245 DRC markers beyond a stock
block's. The area is that of ``make check-targets`` after the tree, cells and
macros. The sign-off run's verdict and figures are in ``runs/signoff.csv``.

(t) Run E's routed database after the first timing ECO, read by sign-off in
both modes (``runs/signoff_run_e1.txt``): SIGNOFF FAIL, 21 checks pass, and
slack, electrical, routing, drc, lvs and rtl stay open. The project's own
timing session read the same setup and hold. The router left 12,342
violations after two passes, which sign-off reads as 9,649 rule violations,
481 shorts and 249 DRC markers beyond a stock block's. The area is that of
``make check-targets``.

(s) Run E1's routed database after the second ECO round, whose router
routed the 856 changed nets and then worked around violations until none was
left. Sign-off's slack, electrical, clocks, lvs, drc and routing checks read
it (``runs/signoff_run_e2.txt``): hold met everywhere, and the routing, DRC
and LVS checks pass. The area is that of ``make check-targets``.

(r) Run E2's routed database after the third ECO round, a threshold round
that swapped 1,021 cells to SLVT and routed nothing. A full sign-off run read
it (``runs/signoff_run_e3.txt``): setup and hold met at every corner in both
modes, and rtl, electrical (2 slew pins) and record open.

(q) A slew round on run E3, stopped in the router's first pass after 15
minutes, since the route would not have ended in the time at hand.

(p) The 880 MHz revision's first round on run E3, 55 threshold swaps and
nothing added, moved or routed, read by sign-off under the 880 MHz
configuration (``runs/signoff_rev880_round1.txt``), round script of commit
dc84cbb. A swap keeps a cell's area, so the area is run E3's.

(o) Run E's placement through the tree stage with the designed tree, not
routed; placement parasitics, slow corner alone for setup, fast alone for
hold.

(n) Synthesis, floorplan and placement of commit dc84cbb with the synthesis
settings of commit 9e585bb, and the tree stage of commit 9c832d2 in a
checkout of commit a091ad3. The slack is the tree stage's own after repair,
with placement parasitics. Global routing ended with no overflow, 40.3% of
M2 and 37.6% of M3 in use. Its later stages are in row (m).

(m) Run F's global route taken on by the route stage's two stock passes
(10,663 violations), one repair round whose route left none, a threshold
round, and the final stage, in checkouts of commits 55dda68 to 86815de; the
round 1 names that start with a digit were renamed by hand before the final
stage (``runs/run_f.rst``, section 7). Slack, hold and DRC are sign-off's,
with extracted parasitics: hold misses by 2.6 ps at one scan input at the
fast corner, the DRC deck finds 18 M5 shapes that stock blocks do not
have, and the routing check 170 rule violations, all on the clock trunk's
double-width wires. The area is ``make check-targets``'s cells and macros (26,905 and
13,169 um2).

(l) Run F's placement from the tree stage on with the trunk rule of commit
30c7666, in checkouts of commits cc08460 to 38db868. The route stage's two
stock passes left 10,509 violations and the first repair round's route none.
Slack and hold are the flow's own extraction of round 1's routed database,
read by the next round. The second repair round's router stopped on pins
without an access point in each try (``runs/run_g.rst``, section 4).

(k) The flow of commit bc66e60 from synthesis on an empty build folder, with
the RTL of commit 9e585bb, one repair round with a 12 ps hold margin and one
threshold round. Slack, hold and DRC are sign-off's (SIGNOFF PASS). The area
is ``make check-targets``'s cells and macros (27,736 and 13,169 um2).

(j) The 880 MHz revision's round on run H: 16 threshold swaps, nothing added,
moved or routed, read by sign-off under the 880 MHz configuration
(``runs/run_h.rst``, section 5), SIGNOFF PASS
(``runs/signoff_rev880_run_h.txt``).

(i) ``make signoff`` as one command from an empty build folder at commit
777cfbd, whose RTL, constraints and flow are run H's, with both sign-off runs
made with ``--release``: the flow repeated run H exactly, and both revisions
end in SIGNOFF PASS with run H's main figures (``runs/run_i.rst``). The area
is that of run H's ``make check-targets``; run I's read the same
utilization, 56.2%.

(g) The mended RTL of commit 125ef01, laid out from synthesis on an empty
build folder (``runs/run_k.rst``). Slack, hold and DRC are sign-off's, from
its full runs with ``--record`` and ``--release`` (SIGNOFF PASS). The area
is that of ``make check-targets``.

(f) Run K's 880 MHz revision from the rounds of commit 125ef01: the threshold
round and a recovery round of 54,522 swaps. Sign-off's record run failed
setup at one endpoint, whose capture register the recovery had swapped to
RVT, and was stopped after 21 of its checks, its routing check unfinished;
the DRC column is its drc check. Hold is the recovery session's.

(e) Run K's 880 MHz revision made again from run K's base database with the
rounds of commit 27caa4f: the threshold round, a recovery round that also
judges and puts back the register at a path's end (53,134 swaps), and a
last threshold round that found nothing to swap (``runs/run_k.rst``,
section 4). Slack, hold and DRC are sign-off's. A flavor swap keeps a cell's
area, so the area is the base revision's.

(d) Run K's flow again, by ``make signoff`` from an empty build folder on a
machine of 47.2 GiB with no swap, with the swap files that the route stage
added; stopped by the end of its working session before its sign-off runs,
so it has no sign-off figures (``runs/run_l.rst``).

(h) Release 1.1's 880 MHz revision: run I's base database, its threshold
round (the same 16 swaps) and the recovery round of commit 5fdf09d (55,611
swaps to slower flavors, nothing added, moved or routed), read by sign-off's
release run (``runs/rev880_recovery.rst``). The area is run H's, since a
flavor swap keeps the cell's area.

(z) Run B's placement with the SRAM clock buffers at their pins and a second
hold pass after the tree (21,452 hold buffers). The timing of runs A and B is that after the clock tree and its
repair, with placement parasitics. Run C's global route row uses global
routing parasitics; run B read -65.9 ps, -9.18 ns and -97.5 ps there.
