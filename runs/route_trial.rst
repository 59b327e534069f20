=================================
Run record: first routing trials
=================================

1 Runs
======

Run A (the RTL of commit 1f6d611, before the size pass) and run B (commit
4504e32, the frozen logic) went on from their clock trees to routing with the
scripts of commit e6627cd. Run A was stopped in the repair after global
routing, once run B had made it obsolete. Run B skipped that repair and was
stopped in detailed routing.

2 Global routing
================

Both runs routed globally with no overflow, from M2 to M7, with the reserved
M7 tracks blocked. Run B's final congestion report is below.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1500600        591946           39.45%             0 /  0 /  0
   M3             2141532        785124           36.66%             0 /  0 /  0
   M4             1643577        506330           30.81%             0 /  0 /  0
   M5             1721058        213019           12.38%             0 /  0 /  0
   M6             1224079        267736           21.87%             0 /  0 /  0
   M7              825220         15338            1.86%             0 /  0 /  0
   Total          9056066       2379493           26.28%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1697873 um
   [INFO GRT-0014] Routed nets: 163134

Run A's report read 43% on M2, 36% on M3 and 0.6% on M7 for 1,856,202 um over
205,669 nets. Routing resources are therefore not the limit at this size.

Run A's repair after global routing took hold TNS from about -31 ns to -10 ns
in 35 minutes, with the worst hold path stuck at -34.5 ps on a scan input.
That is why the flow now skips it (``SKIP_INCREMENTAL_REPAIR``) and leaves
hold to an ECO on the routed database.

3 Detailed routing
==================

Run B's detailed routing ran with 10 threads. Pin access and track assignment
took about 17 minutes and 5.4 GB. In the first pass the memory then grew with
the share routed:

.. code-block:: text

   [INFO DRT-0194] Start detail routing.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:04:35, memory = 19201.00 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:12:34, memory = 37487.67 (MB).

The process held 40.8 GB of the machine's 47 GB, so it was stopped before it
could exhaust memory. The flow's notes for this kit give 19 GB for a flat
block of 59,000 cells, so a block of 150,000 cells with 14,061 hold buffers
was expected to need more, but not a growth of about 17 GB for each tenth of
the first pass. A trial with four threads followed (section 4).

4 Trial with four threads
=========================

The same step with four threads took 39 minutes for pin access and then grew
at about the same rate for each share routed, so the growth follows the
routed share and not the thread count:

.. code-block:: text

   [INFO DRT-0194] Start detail routing.
       Completing 10% with 0 violations.
       elapsed time = 00:09:31, memory = 17907.01 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:24:14, memory = 36200.94 (MB).

A watch on the process stopped it at 37.9 GB. At that rate the first pass would have needed over 100 GB, but section 5
shows that the growth does not go on. The ORFS step always
passes ``-output_maze`` to the router, which is a debugging output, and the
power grid puts a V1 array under every row (6.4 million V1 shapes in the
router's region query against 0.1 million on V2). A third trial read run B's globally routed database in a
session of its own and called ``detailed_route`` with 12 threads, one pass
and no maze output:

.. code-block:: text

   [INFO DRT-0194] Start detail routing.
       Completing 10% with 0 violations.
       elapsed time = 00:03:50, memory = 18186.05 (MB).

The maze output is therefore not the cause.

5 Memory by batch
=================

A fourth trial ran the flow's step with seven threads and jemalloc preloaded
in place of the C library's allocator. The router's own figure grew as before,
but the resident size, sampled every 30 s, fell back at the end of each batch
of workers in the first pass:

.. code-block:: text

   09:59:51  20.2 GiB  Completing 10% ... memory = 17524.06 (MB)
   10:05:51  32.3 GiB
   10:07:52   7.1 GiB  Completing 20% ... memory = 34814.02 (MB)
   10:13:22  12.6 GiB  Completing 30% ... memory = 11854.90 (MB)

The figures fit a router that keeps the workers of a batch until the whole
batch has been routed, and frees them together, so the peak follows the batch
and not the thread count. The C library's allocator kept the freed memory,
which is why the earlier trials never fell back and looked like a leak.

The first pass ran in four batches, of about 20%, 20%, 30% and 30% of the
workers, and the later batches were the larger ones. The resident size
(``ps``, in GiB of 1,048,576 kB) rose within each batch and fell at its end:

=========== =========== ==================
Batch       Peak seen   Time in the batch
=========== =========== ==================
0 to 20%    36.2 GiB    13 min
20 to 40%   35.2 GiB    26 min
40 to 70%   44.3 GiB    44 min
70 to 100%  46.7 GiB    over 62 min
=========== =========== ==================

The kernel stopped the router in the last batch, 2 h 42 min after the step
began, with the first pass at over 90% and 42,604 violations so far:

.. code-block:: text

   Out of memory: Killed process 13108 (openroad.bin) total-vm:61859244kB,
   anon-rss:49001492kB

The first pass alone therefore needs more than the machine's 47.2 GiB at
this size (172,162 instances, 163,170 nets, 231,000 gcells of 0.57 um).
The flow's notes for this kit give 19 GB for a flat block of 59,000 cells,
which scales to about 55 GB here. Each 10% of the first pass took about
12 minutes with seven threads.

6 Trials on the peak
====================

A fifth trial repeated the fourth with jemalloc's dirty and muzzy page decay
set to zero (``MALLOC_CONF=dirty_decay_ms:0,muzzy_decay_ms:0``), so that memory
freed inside a batch goes back at once. The first batch's peak did not move
(VmHWM 37,924,424 kB against 37,944,040 kB, both 36.2 GiB), so the memory is held by live
workers and not by the allocator. The trial was stopped at 30%.

A sixth trial routed run B's tree globally again with M6 as the top layer
(``set_routing_layers -signal M2-M6``, no overflow, 1,695,567 um, M2 at 40.2%)
and then ran the router in the same way. The first batch peaked at
36,464,592 kB, 3.9% below the trials with M7, and the trial was stopped at
20%.

=========================== ============== =================
Trial                       First batch    At 10% (router)
=========================== ============== =================
jemalloc, M2 to M7          36.2 GiB       17,524 MB
jemalloc, no decay, M7      36.2 GiB       17,499 MB
jemalloc, no decay, M2-M6   34.8 GiB       16,190 MB
=========================== ============== =================

7 Next trial
============

None of the settings tried lowers the peak by more than 4%, and how far the
last batch would have gone beyond the machine's memory is not known. The
peak follows the number of cells and nets in a batch, so the next routed run
needs a smaller netlist. Run B carries 14,061 hold buffers from the tree stage
(run C 21,452), and a tree balanced at the fast corner as well as the slow one
needs far fewer (``runs/clock_tree_trial.rst``). If that is not enough, the
block must be routed as two partitions, which changes the plan's flat
implementation. M6 as the top layer saves 3.9% and also keeps the reserved M7
tracks free of the block's wires, but the plan routes signals up to M7, so it
is not adopted on that gain alone.

8 Run C with a swap file
========================

Run C's globally routed database (``runs/clock_tree_trial.rst``, section 8)
went to detailed routing with twelve threads, jemalloc, and a 40 GiB swap file
on the build disk next to the machine's 47.2 GiB. Pin access took about 15
minutes. The first pass then ran to its end in 1 h 44 min and left 54,749
violations. Memory and swap together, read once a minute, peaked per batch at
36.1, 42.9, 46.1 and 52.7 GiB; the router itself reported a peak of 47,189 MB.
So the first pass at this size needs about 53 GiB, some 6 GiB more than the
machine has, and it completes with swap.

The second pass reached 10% in 9 min 47 s with 78,136 violations and then
slowed, and the run of up to 64 passes was stopped, since it could not end
within the working session. A restart limited to the first pass was lost when
the machine was restarted, so run C left no routed database.

After this run the route stage was given a check of memory and swap before it
starts (``make route-memory``; what it asks for and adds now is in *Clone
engine: implementation flow*, section 7.1) and stops after the first pass
(``DETAILED_ROUTE_END_ITERATION = 1``), so that a routed database, with the
violations of that pass, is written within a session. Later passes are left
to the next runs.

9 Run E: the first routed database
==================================

Run E (``runs/clock_tree_trial.rst``, section 10) went through the route stage
of commit 9055503 with twelve threads and no preloaded allocator, beside the
40 GiB swap file. Global routing, with the router's pin access, took 11 min 34
s and 5.5 GB, with no overflow on any layer (26.6% of the resources used).
The detailed router then ran two passes, not one: with
``DETAILED_ROUTE_END_ITERATION = 1`` it stops after its pass numbered 1, so
the stage's own comment, which speaks of the first pass alone, is wrong.

=========== ============= ============ =============================
Pass        Time          Violations   Memory at the end (router)
=========== ============= ============ =============================
0           1 h 05 min    75,794       44.6 GB
1           1 h 24 min    12,505       40.9 GB
=========== ============= ============ =============================

The router reported a peak of 47,781 MB, and ``time`` a peak resident size of
48.9 GB. ``free``, read every 20 to 25 minutes, showed the machine's memory
full and 6 to 19 GiB of swap in use from the last batch of the first pass on.
The step took 2 h 37 min in all, against 1 h 44 min for run C's first pass
alone with jemalloc. Of the 12,505 violations, 3,303 are end-of-line keep-outs
on M2, 2,011 metal spacing on M3 and 1,169 shorts, most on M2 and M3. The
filled database (``5_3_fillcell.odb``) went on to the final stage without the
ECO (``make signoff SKIP_ECO=1``).

The full sign-off run on run E's GDS took 71 minutes with fourteen cores and
ended SIGNOFF FAIL, with 19 checks passed and 9 failed; its console output is
in ``runs/signoff_run_e.txt`` and its figures in ``runs/signoff.csv``. The
routing check found 9,729 rule violations in 28 rules and no open net, and the
project's own check found no shape on a reserved M7 track
(``make check-targets`` on ``6_final.odb``). The picture of the routing layers
is ``runs/run_e_routing.png``.
