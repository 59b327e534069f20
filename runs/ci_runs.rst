==============================================
Run record: the first two runs of .ci/run
==============================================

1 Run
=====

``.ci/run`` ran on a fresh clone of commit 2c803e6 with an empty HOME, as CI
does, with fast global placement (``CI_FAST=1``).

2 Results
=========

The steps ended as below.

============ ========= =====================================================
Step         Result    What was seen
============ ========= =====================================================
function     passed    lock, design and bench pass; bench 248 s with the
                       build, under load
placement    failed    ``check_placed: 1 failures with shift.sdc``
early        passed    sdc, constrained, exceptions and taps in both modes
floorplan    stopped   still tracing ``scan_en`` after 25 minutes
============ ========= =====================================================

The placement step failed on these lines of the flow's own check:

.. code-block:: text

   Warning: There are 33914 unconstrained endpoints.
   FAIL: check_setup reports unconstrained or unclocked logic
   check_placed: 1 failures with shift.sdc

3 Cause and fix
===============

With ``scan_en`` held at 1, OpenSTA passes no clock edge through a clock gate
whose SE pin is high, so every register behind a gate looks unclocked to the
flow's timer in shift mode. The same constraints passed sign-off's own
``constrained`` check in the early run, which times those registers. The
flow's ``check_setup`` now reads the functional constraints only, and shift
mode is judged by the early run.

The floorplan check walked from each of the 35,800 scan flops' SE pins back to
the ``scan_en`` port through the buffer tree. It now keeps the answer for each
net, and took 27 s on the placed database of the six-bank run. The four bad
inputs in ``tests/cases/`` then each failed their check as expected, in 3.4
minutes together.

Mutants were added to the function step after this run (see the table of
targets in the README); the second run of ``.ci/run`` covers them.

4 Second run
============

``.ci/run`` ran again on a fresh clone of commit 2104170, with mutants in the
function step. Every step passed, and the run closed with ``4 passed, 0
failed`` after 50 minutes: function 17 minutes (mutants 834 s, left open by
their pending rows), synthesis 15 minutes, then floorplan, fast global
placement, ``check_placed`` on the functional constraints, the early sign-off
run (sdc, constrained, exceptions and taps pass in both modes) and the
floorplan check with its four bad inputs, each of which failed as expected.
