=================
Run record: run I
=================

1 What changed
==============

Run I is ``make signoff`` run as one command to its end, from an empty build
folder on a new machine, in the working tree of commit 777cfbd with no
change in it:

.. code-block:: text

   make signoff NUM_CORES=12 CORES=14 SIGNOFF_FLAGS=--release

Its RTL, constraints, flow scripts and settings are those of run H (commit
bc66e60, RTL of commit 9e585bb). Commit 777cfbd changes only the recipe of
``make signoff``: after the flow and the power sources it now starts the two
revisions' sign-off runs side by side, on seven cores each, and the project's
own checks beside them (``make project-checks``), where run H's steps after
the flow were started by hand. ``SIGNOFF_FLAGS=--release`` makes both
sign-off runs release runs (``signoff run --release``).

2 The flow
==========

The flow repeated run H exactly at twelve threads. Every figure that run H's
record gives for the flow came out the same, read from run I's logs:

=============================================== =============================
Figure                                          Run I (equal to run H)
=============================================== =============================
Tree stage, after repair                        setup +40.0 ps, hold +5.0 ps
Hold buffers at the tree                        4,668
Router violations after the first two passes    67,976, then 10,509
Repair round, before (extracted)                setup +3.3 ps, hold -31.4 ps
Repair round                                    26 clock buffers, 42 slew
                                                buffers, 8,751 hold buffers;
                                                17,554 nets routed again
Round's route, violations by pass               6,241, 108, 3, 0
Threshold round                                 99 cells to SLVT, setup
                                                +40.5 ps, hold +4.65 ps,
                                                SLVT 5.74% of 173,606 cells
880 MHz round                                   before +1.5 / -1.9 ps;
                                                16 cells to SLVT; after +6.0 ps
=============================================== =============================

=============================== ======== ===================================
Step                            Ended    Time, peak memory
=============================== ======== ===================================
Synthesis to detailed placement 17:22    19 min
Tree and global route           17:41    19 min
Detailed route                  18:40    59 min; process 48.9 GB, router
                                         47.8 GB
Repair round, with extractions  19:59    1 h 19 min; router 47.6 GB
Threshold round, final stage    20:11    12 min
880 MHz round and final stage   20:26    15 min
Power sources                   20:31    5 min
=============================== ======== ===================================

The command started at 17:03 (UTC, 25 December 2026), so the flow took
3 h 28 min to both revisions' GDS and the power sources. The machine had
47 GiB of memory and a 40 GiB swap file; during both detailed routes the
memory was full and up to about 20 GiB of swap was in use.

3 Sign-off
==========

Both sign-off runs started at 20:31, as release runs on seven cores each,
beside the project's checks. The 850 MHz revision's run ended after 71 min
(4,278 s) in **SIGNOFF PASS** with 29 checks passed, and the 880 MHz
revision's after 73 min (4,378 s) in **SIGNOFF PASS** with 30 checks passed.
Both reports give ``"release": true`` and ``"verdict": "PASS"``; neither run
reported anything open. Their console logs are in
``runs/signoff_release_run_i.txt`` and ``runs/signoff_release_880_run_i.txt``,
written from ``build/signoff_full.log`` and ``build/signoff_full_880.log``
with build paths shortened (``sed`` on the two paths, each line cut at 300
characters by ``cut -c1-300``), under a header of five lines.

Neither run was made with ``--record``, so each run's ``record`` check
compared its main figures with those of run H in ``runs/signoff.csv`` and
passed (18 of 18 items in each). The ``figures:`` line of each run is the same
text as run H's, read with ``diff`` on its first 300 characters. Run I thus
reproduces run H's sign-off figures of both revisions from an empty build
folder in one command: among them setup +40.542 ps (850 MHz) and +6.001 ps
(880 MHz) at the slow corner, hold +4.645 ps, die area 75,173 um2, 146,275
cells in synthesis (1.4628e+05 in the figures), and power 123.17 mW and 125.71 mW on the workload. Each
run's per-corner figures in its report were not compared with run H's one by
one, beyond what the ``record`` check compares.

Against run H's runs, this run's 850 MHz sign-off passed one check more
(``record``, which run H's ``--record`` run wrote rather than compared), and
the 880 MHz run likewise passed ``record`` besides run H's 29.

4 The project's checks
======================

The project's checks ran in turn from 20:31 to about 21:04, beside the two
sign-off runs (``runs/project_checks_run_i.txt``). All passed but one:

- ``check-frozen``: passed; ``frozen-cases``: both bad inputs (a moved macro,
  a removed strap) fail as they must.
- ``check-targets``: **failed**, on the one target that is open,
  ``port_skew_clk_core_slow`` at 43.6 ps against the project's 30 ps, as in
  run H (``signoff/pending``, row ``port_skew``). Every other target passed
  or reported the figures of run H: utilization 56.2%, SLVT 6.0%, channels
  46.2%, 52.5% and 39.5%, 1,743 reserved M7 tracks blocked and free of
  shapes, SRAM clocks ahead of their flops, 13,419 hold buffers.
- ``target-cases``: each of the seven bad inputs fails as it must.
- ``scan-shift`` and ``x-check`` on the final netlist: passed.
- ``netlist-cases``: each of the three bad inputs fails as it must.

``make signoff`` therefore ended with exit status 2 (``make: *** [Makefile:85:
signoff] Error 1``), at 21:44, 4 h 41 min after it started, and the reason is
the port-skew target alone. The command ran to its end with nothing started
by hand.

One weakness of the recipe was seen before the run. A dry run,
``make -n signoff``, made at 16:47 on the then empty build folder to read the
recipe, started its two sign-off runs for real, since make runs a recipe line
that calls ``$(MAKE)`` even under ``-n``. They failed on the missing
databases by 17:01, beside run I's synthesis, and run I's own sign-off runs
emptied their folders. ``make -n signoff`` is therefore not a safe way to
read the recipe; this is not fixed.
