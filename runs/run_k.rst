=================
Run record: run K
=================

1 What changed
==============

Run K lays the block out again for the three design bugs and the untimed
scan enable of review findings 30 to 33. It is the flow of ``make signoff``
from synthesis on an empty build folder on a new machine, at commit
125ef01:

.. code-block:: text

   make final final-880 power-sources NUM_CORES=12 CORES=14

Against release 1.1 (commit 846782f) the commit changes the RTL of three
units and the shift-mode constraints:

- ``axi_master``: write data is offered whatever ``axi_awready`` does. The
  count of addresses taken ahead of their data, which gated ``axi_wvalid``
  and the W buffer's ready, is removed.
- ``commit_unit``: a request whose head, tail or copy-all descriptor was
  held back in the error state completes with BUS.
- ``register_port``: the access fields are sampled at the same edge as
  ``reg_req``, and no access starts while the synchronized reset pin is low.
- ``constraints/shift.sdc`` and ``constraints/shift_880.sdc``: no case
  analysis on ``scan_en``, so its input delay of 5,000 ps times it into
  every SE pin and clock gate.

The flow scripts and settings are release 1.1's, which are run H's for the
base revision. The testbench phases that fail on the old RTL and pass on the
new one were added at commit b9620d5 and do not feed the layout. A partial
sign-off run of the base revision was started by hand once its final
database was written, at commit 9348df7.

2 The flow
==========

=============================================== =============================
Figure                                          Run K (run I)
=============================================== =============================
Cells in synthesis                              145,952 (146,275)
Tree stage, after repair                        setup +40.2 ps, hold +5.0 ps
                                                (+40.0 ps, +5.0 ps)
Hold buffers at the tree                        4,547 (4,668)
Global route                                    no overflow
Router violations after the first two passes    65,641, then 9,945 (67,976,
                                                then 10,509)
Repair round, before (extracted)                setup +17.2 ps, hold -33.3 ps
                                                (+3.3 ps, -31.4 ps)
Repair round                                    61 clock buffers, 24 slew
                                                buffers, 9,107 hold buffers;
                                                18,276 nets routed again
                                                (26, 42, 8,751; 17,554)
Round's route, violations by pass               19,182, 6,046, 0 (6,241,
                                                108, 3, 0)
Threshold round                                 171 cells to SLVT, setup
                                                +40.3 ps, hold +8.3 ps, SLVT
                                                5.19% of 172,631 cells (99
                                                cells, +40.5 ps, +4.65 ps,
                                                5.74% of 173,606)
880 MHz threshold round                         25 cells to SLVT; after +7.4 ps
                                                (16 cells, +6.0 ps)
880 MHz recovery round, first                   54,522 cells to slower
                                                flavors: 47,478 LVT to RVT,
                                                1,291 SLVT to LVT, 5,753
                                                SLVT to RVT; SLVT 1.12% of
                                                172,631 cells (run J 55,611)
880 MHz recovery round, second (section 4)      53,134 cells to slower
                                                flavors: 45,965 LVT to RVT,
                                                1,386 SLVT to LVT, 5,783
                                                SLVT to RVT; SLVT 1.05%
880 MHz last threshold round (section 4)        no endpoint under 5 ps, no
                                                swap
=============================================== =============================

=============================== ======== ===================================
Step                            Ended    Time, peak memory
=============================== ======== ===================================
Synthesis to detailed placement 16:27    26 min
Tree and global route           16:50    23 min
Detailed route                  18:14    1 h 24 min; process 48.7 GB,
                                         router 47.6 GB
Repair round, with extractions  20:15    2 h 1 min
Threshold round, final stage    20:36    21 min
880 MHz rounds, final stage    21:18    42 min
880 MHz rounds again, final     00:29    58 min, from 23:31 (section 4)
=============================== ======== ===================================

The command started at 16:01 (UTC, 26 December 2026). The detailed route
and the repair round's route each took about 25 and 40 minutes longer than
in run I. The repair round's router needed three passes, where run I's
needed four with fewer violations in each, because its first pass left
19,182 violations against run I's 6,241.

The machine had 47 GiB of memory and a 40 GiB swap file. During the first
detailed route the memory was full and up to 22 GiB of swap was in use; the
router's peak was 47.6 GB and the process's 48.7 GB.

3 Sign-off of the base revision
===============================

The first sign-off run, partial, started at 20:37 at commit 9348df7, once the
base revision's final database was written. Its slack check failed 3 of
its 42 items, all in shift mode (``runs/signoff_partial_run_k.txt``):

.. code-block:: text

   fail setup/shift/SS: -5.0812 ns (at least 0), scan_en to u_register_port.reg_rdata[22]$_DFFE_PP_/SE; 81 of 114227 endpoints miss, by 404.4 ns in all

With the case analysis removed, ``scan_en`` is timed, and its input delay
counts against ``clk_core``. Its paths into the scan flip-flops of the
register chain, on ``clk_reg``, then fell under the crossing bound of one
core period from ``clk_core`` to ``clk_reg``, while the pin arrives 5,000 ps
after the edge. The shift constraints of both revisions now bound
``scan_en`` to one shift period from the pin, as they bound the resets.
That run left out routing and record, and was stopped at 21:27, after 18
of its 27 checks had ended, before drc, mutants, exceptions, constrained,
clocks, sdc, ir and goals.

The full run with ``--record`` started at 22:14 at commit 557e4df and ended
in ``SIGNOFF PASS`` after 1 h 54 min on seven jobs, beside the 880 MHz
revision's runs (28 checks passed; frozen, antenna, rebuilt, levels, faults
and record not applicable). It wrote the base revision's figures to
``runs/signoff.csv``. The release run followed (section 5).

.. code-block:: text

   PASS  slack        42 of 42 items passed, 2977 s
   PASS  routing      6 of 6 items passed, 6873 s
   SIGNOFF PASS clone_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slack of each mode and corner is listed below in picoseconds, from
the slack check's items.

============ ======== ======== ========
Slack        Slow     Typical  Fast
============ ======== ======== ========
Setup, func  +40.3    +223.7   +287.0
Hold, func   +16.7    +15.2    +8.3
Setup, shift +276.0   +524.4   +665.2
Hold, shift  +16.7    +15.2    +8.3
============ ======== ======== ========

From ``scan_en`` the worst setup slack in the shift reports is +3,483.3 ps at
the slow corner and +4,094.5 ps at the fast corner, where ``make
scan-enable-timing`` read +3,483.6 ps with the target check's extraction.
The constrained check lists ``scan_en`` with the two resets as timed by
``set_max_delay`` alone. The other figures of the run are listed below.

=============================== ===========================================
Check                           Run K, 850 MHz
=============================== ===========================================
Port skew against the mean      18.8 ps slow (bar 58.8 ps), 15.3 ps typical,
                                14.8 ps fast; 841 port registers
Mean clock arrival, clk_core    514.6, 383.9, 309.9 ps
Mean clock arrival, clk_reg     81.9, 60.0, 47.9 ps
Clock slew                      37.7 ps (typical, at most 60)
Static IR drop                  VDD 2.13% (14.9 mV), VSS 2.82% (19.8 mV),
                                both at ``u_intake.u_queue.u_macro``
Power, workload, typical        122.8 mW, 94.3 mW of it in the macros
Routing                         0 rule violations, 0 shorts, 0 opens;
                                1,385,878 um of wire, 2,033,839 vias
DRC                             0 violations; 80,332 markers in 18 rules
                                that stock blocks break too, on 157 of the
                                die's 782 windows
Coverage                        98.97% of lines, 98.26% of branches
Mutants                         28 of 30, 18 of 20 in control logic
Bench, gatesim                  15 of 15, 22 of 22
=============================== ===========================================

4 The 880 MHz revision
======================

The first full run of the 880 MHz revision, with ``--record``, started at
22:18 on the database of the flow's first rounds. Its slack check failed on
one endpoint:

.. code-block:: text

   fail setup/func/SS: -0.001409 ns (at least 0), g_bank[3].u_refcount_bank.b2[54]$_DFF_P_/QN to g_bank[3].u_refcount_bank.u_inflight_table.g_entry[6].key[25]$_DFF_P_/D; 1 of 75797 endpoints miss, by 0.001409 ns in all

The recovery round's own list of endpoints after its passes read the same
endpoint at -1.41 ps, against +7.42 ps before the round. No cell that drives
the path had changed flavor between the two databases; the capture register
itself had gone from LVT to RVT (``SDFHx1_ASAP7_75t_L`` to ``_R``), and so
had that register in the other five banks. The round judged a candidate by
the slack at its outputs only, which for a register is the slack of the
paths that it launches, and its put-back listed only the cells that drive a
failing path, never the register at its end. A register whose data input
lay under the margin could therefore be taken slower, with the setup time of
the slower flavor, and never be put back. The run was stopped at 23:31,
after 21 of its checks had ended, all passed but slack.

Commit 27caa4f makes the round read a candidate's slack over every pin and
puts back the register that ends a path with the cells that drive it. It
also adds a second threshold round after the recovery, in a session of its
own, for any path that the recovery's reading leaves under the 5 ps margin.
The rounds were made again from the base database with the same thread
count (``make final-880 NUM_CORES=12``), from 23:31 to 00:29.

=============================== ======================= =======================
Figure                          First rounds            Second rounds
=============================== ======================= =======================
Threshold round                 25 cells to SLVT,       the same
                                +7.42 ps
Recovery, cells swapped         54,522                  53,134
Recovery, cells put back        3,581                   5,059
Worst setup after recovery,     -1.41 ps                +5.77 ps
round's endpoint list
Worst hold after recovery       +12.36 ps               +11.07 ps
Last threshold round            none                    0 endpoints under
                                                        5 ps, no swap
SLVT share                      1.12%                   1.05%
=============================== ======================= =======================

The recovery session's own worst slack after its passes still reads
-2,548.9 ps, the artifact that run J's round showed; its list of endpoints,
taken from path searches, reads +5.77 ps. The second rounds' sign-off runs
are in section 5.

5 Sign-off runs
===============

The sign-off runs of run K are listed below. Each ran with seven or eight
jobs beside another run, and the console lines of each are in the file
named.

======================= ========== ============ =================== ===============================
Run                     Started    Ended        Verdict             Console lines
======================= ========== ============ =================== ===============================
850 MHz, partial        20:37      stopped      slack failed        ``signoff_partial_run_k.txt``
                                   21:27        (``scan_en``)
850 MHz, ``--record``   22:14      00:08        SIGNOFF PASS, 28    ``signoff_run_k.txt``
                                                passed
880 MHz (1), record     22:18      stopped      slack failed        ``signoff_880_first_run_k.txt``
                                   23:31        (-1.4 ps)
850 MHz, ``--release``  00:10      02:20        SIGNOFF PASS, 29    ``signoff_release_run_k.txt``
                                                passed
880 MHz (2), record     00:29      02:49        SIGNOFF PASS, 29    ``signoff_880_run_k.txt``
                                                passed
880 MHz (2), release    02:24      stopped      12 checks passed,   none
                                   03:06        none failed
======================= ========== ============ =================== ===============================

The release run of the base revision read the same figures as its record
run, and its record check passed (18 of 18 items).

The 880 MHz revision of the second rounds ended in ``SIGNOFF PASS`` with
``--record`` (29 checks passed, among them frozen with 8 of 8 items: logic,
clock tree, pins, pin order, outline, M8, V8 and M9 unchanged). Its figures
are listed below beside the base revision's, in picoseconds where no unit is
given.

=============================== ======================= =======================
Figure                          850 MHz                 880 MHz (2)
=============================== ======================= =======================
Setup, func, slow/typ/fast      +40.3, +223.7, +287.0   +5.8, +165.3, +240.4
Hold, func and shift            +16.7, +15.2, +8.3      +27.5, +19.9, +11.1
Setup, shift                    +276.0, +524.4, +665.2  +79.8, +402.6, +577.4
Setup from ``scan_en``, slow    +3,483.3                +3,110.6
Port skew, slow (bar)           18.8 (58.8)             18.8 (56.8)
Clock slew, typical             37.7                    37.2
Static IR drop, VDD and VSS     2.13%, 2.82%            2.18%, 2.89%
Power on the workload, typical  122.8 mW                124.7 mW
Power in the macros             94.3 mW                 95.9 mW
=============================== ======================= =======================

The worst setup endpoint of the 880 MHz revision is the one that failed in
the first rounds, now at +5.8 ps, which the recovery round's list read as
+5.77 ps.

6 The project's checks
======================

``make project-checks NUM_CORES=2`` ran beside the first sign-off runs
(``runs/project_checks_run_k.txt``). Every check passed but ``make
check-targets``, which fails on the port skew alone, and every bad input
failed as it must. ``make check-frozen`` ran again on the 880 MHz revision
of the second rounds and passed: 17 macros and 188,427 supply shapes
unchanged. The scan shift simulation of the final netlist shifted 16 chains
of 35,726 flops with no mismatch and no unknown bit, and the four-state
reset check found no control output unknown after reset. The target check
read the base revision's final database with its own extraction:

=============================== ============ ============ ==============
Target                          Run K        Run H        Limit
=============================== ============ ============ ==============
Utilization                     56.0%        56.2%        51 to 58%
Channel densities               44.2, 54.9,  46.2, 52.5,  at most 65%
                                40.3%        39.5%
SLVT share                      5.4%         6.0%         at most 25%
Reserved M7 tracks              1,743        1,743        every one
                                blocked,     blocked,     blocked, no
                                no shape     no shape     shape
Port skew, ``clk_core``, slow   **37.6 ps**  43.6 ps      30 ps
Port skew, ``clk_core``, fast   25.5 ps      23.4 ps      30 ps
SRAM clocks ahead of their      17 of 17,    17 of 17,    every one
flops                           mean 25.4 ps mean 25.0 ps
Hold buffers                    13,654       13,419       report
Setup margin, slow, func        +40.3 ps     +40.5 ps     goal 40 ps
=============================== ============ ============ ==============

``make scan-enable-timing`` read ``scan_en`` in shift mode on the same
database and extraction (section 3). ``make views`` wrote the hand-off
views of both revisions, the 880 MHz revision's from the second rounds.

``make power-report`` read the 880 MHz revision with the activity and
parasitics of its record run. Its standard cells leak 0.072 mW at the
typical corner, 0.626 mW at the slow and 0.039 mW at the fast corner
(release 1.1's revision 0.078 mW typical), and of its 35,728 registers
33,880 are RVT and 1,844 LVT. The groups at the typical corner on the
workload are listed below in milliwatts.

=============== ======= ======== ========= ======= =======
Group           Cells   Internal Switching Leakage Total
=============== ======= ======== ========= ======= =======
Clock network   4,968   7.857    8.379     0.016   16.252
Registers       35,728  11.335   0.066     0.015   11.416
Logic           110,083 0.328    0.756     0.040   1.123
Hold buffers    13,654  0.005    0.005     0.000   0.010
Macros          17      45.019   0.157     2.191   47.367
=============== ======= ======== ========= ======= =======

The 48.5 mW stated for the macros comes on top, for 124.7 mW in all, the
figure of sign-off's power check.

7 What was not run
==================

- The release run of the 880 MHz revision, started at 02:24 beside the end
  of its record run, was stopped at 03:06 with 12 checks passed and none
  failed, because at its pace it would have ended too late for this
  record. The 880 MHz revision is therefore signed off by its record run,
  not with the release bars.
- ``make check-targets``, ``make scan-shift`` and ``make x-check`` read the
  base revision only. The 880 MHz revision's SLVT share is the rounds' own
  count, and its netlist differs from the base's in cell flavors alone.
- The saving of the 880 MHz recovery round against the threshold round
  alone was not measured on run K.
- The hand-off views were written but not compared with release 1.1's or
  read by a top-level flow.
- The recovery session's own worst setup slack of -2,548.9 ps after its
  passes, against +5.77 ps from its path searches and +5.8 ps from sign-off,
  was not explained.
- Sign-off's DRC deck ran on 157 of the die's 782 windows, as it draws them.
