=====================================
Run record: first placement, 8 banks
=====================================

1 Run
=====

The netlist of the first synthesis (see the first synthesis record) went
through the ORFS floorplan and placement steps with the project's scripts:
outline, scan replacement, macro placement, power grid, reserved M7 tracks,
chain stitching after the first global placement, pin spans, timing-driven
global placement, repair of slew, capacitance and fanout, and detailed
placement. Timing below is the flow's own, at 850 MHz with ideal clocks and
placement parasitics, from ``flow.sdc`` (``func.sdc`` with ``scan_en`` free).

.. image:: first_placement.png

The picture shows macros in red, flops in orange, other logic in blue and
buffers in green.

2 Floorplan
===========

``flow/outline.tcl`` and ``flow/floorplan.tcl`` printed the lines below.

.. code-block:: text

   outline: cells 38265 um2, macros 16700 um2, 8 banks
   outline: core 398.088 x 265.680 um, channel 66.042 um, utilization 52.0%
   floorplan: 8 bank columns, channel 66.042 um, north band 158.064 um
   reserve: 2096 of 6288 M7 tracks reserved
   place: chain 0 has 2992 flops
   place: chain 15 has 82 flops

The first power grid stopped in pdngen, because the reserved M7 tracks existed
before it:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (400.2480, 267.8490) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

pdngen had dropped every M7 strap for its margin to the blockages, and without
``-snap_to_grid`` it had also moved the straps off the offset given, between
tracks. The blockages are now added after the grid (``flow/reserve.tcl``), and
the straps are snapped to their tracks. The grid then built with 104 M7 straps
for each net, every one on a free track.

3 Timing after detailed placement
=================================

The figures below are at the slow corner for setup and the fast corner for
hold.

============================== ================
Figure                         Value
============================== ================
Setup WNS                      -246.8 ps
Setup TNS                      -2,429.2 ns
clk_core minimum period        1,422.8 ps
Hold WNS, before the tree      -9.2 ps
Hold TNS, before the tree      -374.8 ps
Cell and macro area            56,780 um2
Power at the slow corner       336 mW
============================== ================

The worst clk_core path runs from a bank's write-back state
(``g_bank[1].u_refcount_bank.wb_state[4]``) through about 25 levels of
AO21/AO222 selection to ``u_axi_master.u_aw_buffer.out_data[17]``, 1,358.7 ps
against 1,111.9 ps required. The next endpoints are inside the banks
(``way_valid[*]`` and ``slot_wake[*]`` of bank 3, -240 ps). Of the first 5,000
failing endpoints, the banks hold 4,794, the AXI4 master 167, the register
port 79 and the walker 37.

The register port failures run from ``scan_en`` to the SE pins of clk_reg flops
under the 1,176 ps crossing bound, a limit that the flow's SDC alone sets,
since sign-off holds ``scan_en`` constant in both modes. ``flow/flow.sdc`` now
gives ``scan_en`` one shift period (10 ns).

Hold misses are at the inputs of the queue SRAMs (58 ps required), which the
clock tree step covers by the early SRAM clock.

4 Cause and fix
===============

The setup misses come from the RTL, not from placement: one-cycle selection
chains across the macro field (bank write-back into the AXI4 master) and wide
per-bank tables. They need pipelining in the RTL.

5 Not checked
=============

The clock tree, routing and sign-off timing were not run. The buffers that
placement added had no supply connections in this run, which ``check-placed``
found (``PSM-0069``); ``flow/connect.tcl`` now connects them after each
placement step. Step times: floorplan 12 min, first global placement 6 min,
timing-driven global placement 43 min, repair 17 min, detailed placement
12 min, on 8 threads.
