=================
Run record: run L
=================

1 What ran
==========

Run L is ``make signoff NUM_CORES=12 CORES=14`` from an empty build folder,
on a machine of 15 cores and 47.2 GiB of memory with no swap, at commit
e12cf9b. That commit is run K's RTL, constraints and flow settings with the
route stage's swap step (``make route-memory``) added; it changes no stage
hash, and the tree stage's stamp (``cts.d5c6ce42...``) is run K's. The
command started at 12:22 (UTC, 27 December 2026) and was stopped by the end
of the working session, as section 3 says.

2 Memory and swap
=================

Before the route stage, the swap step of commit e12cf9b read 47.2 GiB of
memory and swap against the 64 GiB it then asked for, added a swap file of
17 GiB on the build disk and went on:

.. code-block:: text

   route: 47.2 GiB of memory and swap, 64 GiB needed
   route: adding a swap file of 17 GiB at .../build/swap/route.swap (make swap-off removes it)
   route: 64.2 GiB of memory and swap

At 13:13, in the detailed route, ``make route-memory`` of commit 180c074,
which asks for 80 GiB, was run by hand beside it and added a second file of
16 GiB (80.2 GiB in all). Memory and swap in use, without the page cache,
were read once a minute (``free``), with the router's resident size and swap
(``/proc``):

=============================== ============= ======================= ============
Step                            Time          Peak in use, memory     Router at
                                              and swap                that peak
=============================== ============= ======================= ============
Detailed route                  13:03 - 14:39 64.4 GiB at 13:42       44.0 GiB
                                              (46.9 + 17.5)           resident,
                                                                      9.7 GiB swap
Repair round's route            from 14:51    65.4 GiB at 15:19       44.5 GiB
                                              (46.9 + 18.5)           resident,
                                                                      9.4 GiB swap
=============================== ============= ======================= ============

The bench builds of the mutant trials (about 1 to 2 GiB) ran beside the
router for part of the detailed route. Both peaks lie above the 64.2 GiB that
the first swap file gave, which is why the flow now asks for 80 GiB. The
detailed router reported a peak of 48,349,472 kB.

3 How far it went
=================

=============================== ======== ===================================
Step                            Ended    Time
=============================== ======== ===================================
Synthesis to detailed placement 12:45    23 min
Tree and global route           13:03    18 min
Detailed route                  14:39    1 h 36 min
Repair round, with extractions  16:38    1 h 59 min
Threshold round, final stage    16:55    17 min; the base revision's GDS
880 MHz rounds, final stage    17:30    35 min; the 880 MHz revision's GDS
=============================== ======== ===================================

The router left 65,641 and then 9,945 violations after its first two passes,
and the repair round inserted 9,107 hold buffers and 24 slew buffers, as in
run K (``runs/run_k.rst``, section 2). The repair round's route then left
19,182 and 6,046 violations after its first two passes, as in run K, but it
ended after five passes (then 122, 1 and 0) where run K's ended after three
(then 0); why the third pass differs at the same thread count was not looked
into. The threshold round swapped 171 cells to SLVT, 5.19% of 172,631 cells,
as in run K, and the 880 MHz rounds swapped 25 cells to SLVT, 53,134 cells
to slower flavors and none in the last threshold round, also as in run K.
The sign-off runs of both revisions and the project's checks started at
17:31 and were stopped unfinished when the working session ended, so none of
run L's databases was read by sign-off, and none of its figures replaces run
K's.
