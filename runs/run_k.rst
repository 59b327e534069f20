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
880 MHz recovery round                          54,522 cells to slower
                                                flavors: 47,478 LVT to RVT,
                                                1,291 SLVT to LVT, 5,753
                                                SLVT to RVT; SLVT 1.12% of
                                                172,631 cells (run J 55,611)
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
=============================== ======== ===================================

The command started at 16:01 (UTC, 26 December 2026). The detailed route
and the repair round's route each took about 25 and 40 minutes longer than
in run I. The repair round's router needed three passes, where run I's
needed four with fewer violations in each, because its first pass left
19,182 violations against run I's 6,241.

The machine had 47 GiB of memory and a 40 GiB swap file. During the first
detailed route the memory was full and up to 22 GiB of swap was in use; the
router's peak was 47.6 GB and the process's 48.7 GB.

3 Sign-off
==========

A sign-off run of the base revision with every check but ``routing`` and
``record`` started at 20:37, at commit 9348df7, on eight cores beside the
880 MHz rounds. It was stopped at 21:27, after 18 of its 27 checks had
ended, before this record was committed. Its console lines up to then
are in ``runs/signoff_partial_run_k.txt`` (build paths shortened). Passed:
lock, size, structure, design, equiv, crossings, coverage, bench (15 of
15), rtl, placement, grid, gatesim (22 of 22), lvs, parasitics, electrical,
corners and power. Not finished: drc, mutants, exceptions, constrained,
clocks, sdc, ir and goals. The routing and record checks were left out.

The slack check failed 3 of its 42 items, all in shift mode:

.. code-block:: text

   fail setup/shift/SS: -5.0812 ns (at least 0), scan_en to u_register_port.reg_rdata[22]$_DFFE_PP_/SE; 81 of 114227 endpoints miss, by 404.4 ns in all
   fail setup/shift/TT: -4.7411 ns (at least 0), scan_en to u_register_port.reg_rdata[22]$_DFFE_PP_/SE; 81 of 114227 endpoints miss, by 378.5 ns in all
   fail setup/shift/FF: -4.5491 ns (at least 0), scan_en to u_register_port.reg_rdata[22]$_DFFE_PP_/SE; 81 of 114227 endpoints miss, by 363.9 ns in all

With the case analysis removed, ``scan_en`` is timed, and its input delay
counts against ``clk_core``. Its paths into the scan flip-flops of the
register chain, on ``clk_reg``, then fall under the crossing bound of one
core period from ``clk_core`` to ``clk_reg``, while the pin arrives 5,000 ps
after the edge. The functional constraints hold ``scan_en`` at 0 and never
time it, and the implementation constraints bound it to 10 ns from the pin,
so this was not seen before. The shift constraints of both revisions now
bound ``scan_en`` to one shift period from the pin, as they bound the
resets. ``make scan-enable-timing`` on the same database, with the
extraction of ``make check-targets``, then reads a worst setup slack of
+3,483.6 ps and a worst hold slack of +72.1 ps from ``scan_en``, where it
read -5,080.9 ps before the change. An early sign-off run on run K's placed
database with the new constraints passed its sdc, constrained and
exceptions checks (16 exceptions, 38,167 excepted endpoints), and notes
``scan_en`` among the inputs timed by ``set_max_delay`` alone; the input
delay of 5,000 ps still counts in that bound. A full sign-off run has not
read the new constraints.

Every other item of the slack check passed. The functional mode's worst
slack is listed below in picoseconds, from the check's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``).

========== ======== ======== ========
Slack      Slow     Typical  Fast
========== ======== ======== ========
Setup      +40.3    +223.7   +287.0
Hold       +16.7    +15.2    +8.3
========== ======== ======== ========

The shift mode's hold is the same at every corner.

4 The project's checks
======================

``make check-targets`` read the base revision's final database with its own
extraction. Every target passed or reported but the port skew:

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
database and extraction (section 3).

5 What was not run
==================

- No full sign-off run of either revision was made, so neither revision of
  run K is signed off, ``runs/signoff.csv`` still holds run H's and run J's
  figures, and the hand-off views were not written. The flow ended too late
  in the session for the two runs of about 75 minutes each.
- The 880 MHz revision's setup after the recovery round was not read: the
  round's own session reads -2,548.7 ps after its passes, the artifact that
  run J's round also showed (a new session and sign-off read +2.6 ps and
  +4.3 ps there), and no new session or sign-off read run K's.
- The project's checks other than ``make check-targets`` (scan shift,
  four-state reset, the frozen check of the 880 MHz revision and the bad
  inputs) were not run on run K.
