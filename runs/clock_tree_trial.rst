==================================
Run record: clock tree trials
==================================

1 Runs
======

Three tree runs decided the clock scripts. The first ran on the placed
database of commit 2c803e6 in the previous flow, the second on that of commit
1f6d611 with the scripts of commit 4504e32 (run A), and the third on that of
commit 4504e32 itself (run B). A trial of ``clock_tree_synthesis
-balance_levels`` on the first database gave the same timing to the picosecond,
because the option is obsolete (``CTS-0132``). The figures below are the
flow's own, at the slow corner for setup and the fast corner for hold, with
placement parasitics. Run A's floorplan and placement were made before the
reset bound changed (section 3), which has no effect with ideal clocks, and
their results were kept.

2 SRAM clocks
=============

The first run hung each SRAM clock pin straight on the input net of the leaf
buffer nearest to a flop of its bank. Its repair ended as below.

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 17449 hold buffers.
   worst slack max -127.01
   worst slack min -143.74

The worst hold path ended at a tag SRAM whose clock pin, 137 ps after its net's
driver at the fast corner, was on a net that also fed other leaf buffers. The
pin was chosen by the SRAM's lower-left corner, which for a mirrored macro lies
on the side away from its pins, so the bank 4 tag SRAM was hung on a net of
bank 3's channel. Every leaf on such a net was slowed, up to 121 ps, and with
it the flops behind it.

``flow/repair.tcl`` now measures from the clock pin itself and gives each
SRAM a buffer of its own beside the tree buffer that feeds the nearest leaf.
The nearest leaf then lay 3.6 to 47 um from the pin.

3 Reset bound and hold margin
=============================

With the tree built, the reset inputs missed their bound by 126 ps, because
the input delay counts from the mean clock arrival at the registers while
``-ignore_clock_latency`` removed the latency at the synchronizer. The bound
now keeps it. A scan link from one flop's QN to the next SI has about 12 ps of
hold slack with no skew, so the hold margin of 15 ps made nearly every link a
violation (23,895 endpoints before repair). It is now 5 ps.

4 Results
=========

The runs are compared below.

=========================== ============ ============ ============
Figure                      First        Run A        Run B
=========================== ============ ============ ============
Commit of the RTL           2c803e6      1f6d611      4504e32
Setup WNS before repair     (not read)   -140.9 ps    (not read)
Hold WNS before repair      (not read)   -85.7 ps     -84.9 ps
Hold endpoints before       23,895 (*)   11,833       12,406
Setup WNS after repair      -127.0 ps    +0.14 ps     +0.73 ps
Hold WNS after repair       -143.7 ps    -57.9 ps     -58.2 ps
Hold TNS after repair       -74.5 ns     -31.6 ns     -43.9 ns
Hold buffers                17,449       3,907        14,061
=========================== ============ ============ ============

(*) With the SRAM buffers but a margin of 15 ps; the first run's own count was
not read.

5 What is left
==============

Repair stops with hold missed by about 58 ps in both later runs. The
remaining paths are scan links and SRAM inputs between flops of different
clock gates. The tree builder puts the 749 clock gates of run A on a tree of
their own, builds a subtree below each, and delays the tree of the ungated
flops to match (``delaybuf_*``). At the slow corner the mean arrival of a
gate's flops then lies 68 ps before to 43 ps after that of the ungated flops
(10th to 90th percentile: 21 ps before to 21 ps after), and some leaf nets of
the ungated tree add up to 40 ps of wire. An SRAM is clocked about 30 ps after
its driving flops on average, not before them. Hold at the fast corner is
therefore open in both runs. On the first run's database ``make
check-targets`` read a skew of 67 ps (slow) and 48 ps (fast) at the port
registers of clk_core, against the target of 30 ps.

6 Balancing trial
=================

A trial script on run B's placed database built the same tree and then
delayed each gate's clock pin, and the root of the ungated tree, by BUFx4
cells toward the 90th percentile of the gate offsets. The figures before
repair are below.

=============================== ================== ==================
Figure                          Tree               Delays added (709)
=============================== ================== ==================
Gate offsets, min to max        -66.9 to +50.4 ps  -21.7 to +47.3 ps
Gate offsets, 10th to 90th      -26.8 to +17.0 ps  -14.8 to +21.6 ps
Hold WNS                        -82.0 ps           -108.0 ps
Hold TNS                        -134.9 ns          -134.3 ns
Setup WNS                       -156.0 ps          -112.5 ps
=============================== ================== ==================

The offsets between gates narrowed, but hold TNS did not move, so the hold
misses come mostly from the spread inside each group and between
neighbouring flops of different groups, not from the gates' means. Moving a
late gate's clock pin one level up the tree (a first version) made those
gates later still, by up to 97 ps, because of the wire to the higher net. The
trial was not adopted. The changes that follow from it are to stitch each scan
chain through the flops of one clock gate before moving to the next, so that
few scan links cross between gated subtrees, and to clock each SRAM from the
tree node whose arrival lies about 20 ps before its earliest driving flop.

Of the 400 worst hold endpoints after run A's repair, 132 were scan inputs,
112 functional data inputs and 156 SRAM inputs. The plan places clock gates
per bank pipeline, per table entry group and per walker and commit stage
group, while the RTL has 749 (683 in run B), most of them on one table entry
or slot each. Fewer, larger gated groups would leave the tree builder fewer
subtrees to balance. That is an RTL change, and its reason is this record.

``make check-targets`` on run B's database after the tree read the figures
below (placement parasitics).

.. code-block:: text

   target: port_skew_clk_core_slow  77.1 ps   <= 30   FAIL   4_cts.odb  818 registers
   target: port_skew_clk_core_fast  47.3 ps   <= 30   FAIL   4_cts.odb  818 registers
   target: port_skew_clk_reg_slow   2.1 ps    <= 30   PASS   4_cts.odb  74 registers
   target: sram_clock_advance       -36.0 ps  >= 0    FAIL   4_cts.odb  worst u_extent_walker.u_way1.u_macro,
                                                             2 of 17 SRAMs ahead of every driving flop
   target: slvt_share               7.4 %     <= 25   PASS   4_cts.odb  12125 SLVT of 163964 cells
   target: channel_density_1        51.2 %    <= 65   PASS   4_cts.odb  2457 hold buffers
   target: utilization              55.6 %    51 to 58 PASS  4_cts.odb

7 Skew by corner
================

The tree is balanced at the slow corner, and two sibling gated subtrees of
run B that meet there within 10 ps lie 72 ps apart at the fast corner. The
report below is for a scan link between slots 7 and 6 of bank 2 on the
database after the tree (placement parasitics, ``report_checks`` on
``4_cts.odb``).

.. code-block:: text

   launch  g_slot[7] flops   528.4 ps (slow)   284.2 ps (fast)
   capture g_slot[6] flops   518.4 ps (slow)   356.2 ps (fast)
   -1.3   slack (VIOLATED)   after three hold buffers on the link

The capture branch runs through four ``delaybuf`` cells with loads of 11 to
25 fF, while the launch branch has four with 1.3 fF each, so the two branches
scale differently between corners. The worst SRAM input of the same database
(``u_extent_walker.u_way1`` ``wd_in[32]``, hold -58.9 ps) has 184 ps of setup
slack, but its SRAM clock buffer drives 34 fF of wire with a slew of 95 ps and
41.5 ps of wire delay at the fast corner, because the buffer stands beside the
tree node and not beside the SRAM's clock pin. Both causes call for a tree
that is balanced at the fast corner as well, and for SRAM clock buffers placed
at the pin.

8 Run C: SRAM clock buffers at the pin and a second hold pass
=============================================================

Run C took run B's placed database through the tree stage again with two
changes to ``flow/repair.tcl``. Each SRAM clock buffer stands just outside the
macro edge nearest to its clock pin, still fed from the node above the nearest
leaf, and a second ``repair_timing -hold`` follows the first, because on run
B's globally routed database a second pass had cleared every hold miss that the
first one left (5,154 buffers). ``make check-targets`` read the database
after the tree (placement parasitics):

================================ ============ ============
Figure                           Run B        Run C
================================ ============ ============
Setup WNS after repair           +0.73 ps     +0.36 ps
Hold WNS after repair            -58.2 ps     +5.0 ps
Hold buffers                     14,061       21,452
Port skew, clk_core, slow        77.1 ps      84.3 ps
Port skew, clk_core, fast        47.3 ps      51.0 ps
SRAM clock advance, worst        -36.0 ps     -18.6 ps
SRAMs ahead of every driver      2 of 17      5 of 17
Utilization                      55.6%        56.4%
Setup WNS, global route          -65.9 ps     -60.5 ps
Setup TNS, global route          -9.18 ns     -5.43 ns
Hold WNS, global route           -97.5 ps     -24.2 ps
Hold TNS, global route           -56.3 ns     -2.27 ns
Global route overflow            0            0
================================ ============ ============

The global route rows come from ``report_worst_slack`` and ``report_tns`` on
each run's ``5_1_grt.odb`` with global routing parasitics, both corners loaded.
The worst hold endpoints of run C there are scan inputs (-24.2 ps at
``g_bank[4].u_refcount_bank.fill_stage_key[9]``), which the hold ECO on the
routed database is for.

Hold closes at the tree stage, but at the cost of 7,391 more buffers, which
also raise the router's memory. The SRAMs moved toward their target without
reaching it, and the port skew is unchanged in kind. The tree's imbalance
between corners (section 7) remains the cause of both. Run C is not routed in
detail.

9 Run D: delay cells for hold and moves up the tree
===================================================

Section 8 left three causes open: hold buffers that each give little delay,
gated AXI skid buffers that reach their port registers late, and SRAMs clocked
after the gated flops that drive them. A per-register listing of run C's tree
(``report_arrival`` on every port register, placement parasitics) showed 818
port registers of ``clk_core`` between 493.1 and 577.5 ps at the slow corner,
with a median of 501.9 ps. Of the 273 registers more than 20 ps after the
median, 234 sit below the clock gates of the AXI ``w``, ``aw`` and ``ar``
skid buffers (540 to 552 ps), and the rest on single ungated leaves at the end
of the tree (up to 577.5 ps).

Run D took run B's placement through the tree stage with two changes. Hold
repair may use the delay cells ``HB1xp67`` to ``HB4xp67`` (``HB2xp67`` has
1.85 times the fast-corner delay of a ``BUFx2`` at 1.44 fF, in the same area,
from the platform's Liberty), and ``flow/balance.tcl`` moved late clock pins
one tree level up before repair. On run B's tree a trial of the delay cells
alone took hold from -58.9 ps to +5.0 ps with 5,154 insertions, all of
``HB4xp67``.

``make check-targets`` read run D after the tree (placement parasitics):

================================ ============ ============
Figure                           Run C        Run D
================================ ============ ============
Setup WNS after repair           +0.36 ps     -1.3 ps
Hold WNS after repair            +5.0 ps      +5.0 ps
Hold buffers                     21,452       12,790
Cells                            171,355      162,708
Port skew, clk_core, slow        84.3 ps      79.4 ps
Port skew, clk_core, fast        51.0 ps      52.3 ps
SRAM clock advance, worst        -18.6 ps     -41.0 ps
SRAMs ahead of every driver      5 of 17      12 of 17
Utilization                      56.4%        56.0%
SLVT share                       7.1%         7.5%
================================ ============ ============

The tree stage took 46 minutes with three threads and 3.6 GB. The delay cells
cut the hold buffers by 40% and the cells by 5%. The moves did not reach their targets. The script's own reading after its
port rounds was a spread of 50.1 ps, but ungated registers had also been moved
from their leaves to the net above, and after repair the latest port
registers were two of them at 567.8 ps, driven straight from the tree buffer
``clkbuf_7_23_0_clk_core_regs``. The wire from that buffer to them was not
examined. The
worst SRAM is the copy queue's two-port register file, whose second clock pin
the script left where it was. The script now moves only the clock pins of
gates and of every SRAM clock buffer, and it has not yet been run in a tree
stage in that form.

10 Run E: the committed flow from synthesis
===========================================

Run E is the flow of commit 9055503 from synthesis on, with an empty build
folder: synthesis to detailed placement took 16.5 minutes with fourteen
threads, and ``make timing-report`` on ``3_place.odb`` read setup WNS +23.9
ps, TNS 0, and hold WNS -12.7 ps (ideal clocks). The tree stage ran twice from
that placement, with ``flow/balance.tcl`` (run E) and with it left out (run
E0), each with three threads. Run E0 gave the same figures with seven.

Two first attempts with jemalloc preloaded both stopped with a segmentation
fault, run E inside ``report_arrival`` (``sta::ClkNetwork::clear``) and run E0
inside ``repair_timing``; without jemalloc both ran through. The committed
flow does not preload it, and no run since has. Run E then stopped once with EST-0104 (inconsistent
parasitics state) at the start of repair, since the script removed a tree
buffer without a load after its last estimate; it now estimates again after
the removal.

``flow/balance.tcl`` printed, on placement parasitics before repair: port
spread of ``clk_core`` at the slow corner 82.6 ps, then 63.7 ps after three
port rounds (7, 5 and 5 clock-gate pins moved, 3, 3 and 5 taken back), and
82.0 ps after the SRAM rounds. The SRAM rounds took the worst SRAM advance at
the fast corner from -20.2 ps to +13.4 ps in four rounds (17, 7, 4 and 1 SRAM
clock buffers moved, 3 taken back). Why the SRAM moves brought the port spread
back was not examined.

``make check-targets`` after the tree (placement parasitics):

================================ ============ ============
Figure                           Run E0       Run E
================================ ============ ============
Setup WNS after repair           +0.3 ps      -2.9 ps
Hold WNS after repair            +5.0 ps      +5.0 ps
Hold buffers                     11,962       10,920
Cells                            161,467      160,429
Port skew, clk_core, slow        83.0 ps      82.0 ps
Port skew, clk_core, fast        45.1 ps      46.4 ps
SRAM clock advance, worst        -20.2 ps     -21.4 ps
SRAMs ahead of every driver      10 of 17     15 of 17
Mean SRAM advance                8.9 ps       35.8 ps
Utilization                      55.9%        55.8%
SLVT share                       6.8%         6.8%
================================ ============ ============

The tree stage's own log read setup +0.55 ps (E0) and +0.26 ps (E) after
repair; the check's figure is from its own timing of the written database.
The moves bring most SRAMs ahead of their drivers, near the plan's 30 ps on
the mean, and cut 1,042 hold buffers. The worst SRAM after repair is
``u_extent_walker.u_way1``, which the script had left at a positive advance
before repair; the port skew is unchanged. Run E is the one routed.
