=================================
Run record: pictures of run E1
=================================

1 Pictures
==========

The four pictures below show run E1's placement, the detailed router's
markers, the global-route congestion and the clock arrival at every sink. They
were written by ``make run-pictures PICTURE_RUN=e1 PICTURE_GRT_RUN=e
NUM_CORES=2`` (``flow/pictures.mk``), which dumps the data with
``scripts/run_pictures.tcl`` and draws it with ``scripts/run_pictures.py``.
The inputs are the defaults of the target, and the PNG files were copied
here from its output folder.

The sources of the pictures are below.

========================== =========================================================
Picture                    Source
========================== =========================================================
run_e1_placement.png       run E1's final database (``6_final.odb``)
run_e1_markers.png         the same, with the ECO route's ``5_4_eco_drc.rpt``
run_e_congestion.png       run E's global route (``5_1_grt.odb``)
run_e1_clock_arrival.png   run E1's final database and extraction (``6_final.spef``)
========================== =========================================================

Run E1 is run E after the timing ECO, so its global route is run E's. The
figures in this record come from the drawing script's printout and from
queries of the same data files.

2 Placement
===========

.. image:: run_e1_placement.png

Each 1 um square takes the colour of the unit with most cell area in it.
Synthesis flattened the design, so only the flops and some named cells (40,250
of 161,491) carry their unit in the instance name. The other cells take the
unit that most of their netlist neighbours have, through nets of up to 32
pins, and 4,817 cells that no named cell reaches are drawn as "other" or as
the overlays. The unit map is therefore an estimate near unit borders.

The banks' logic does not sit over its own SRAM column. Bank 1 fills the
channel between the columns of banks 0 and 1, and bank 4 the channel between
banks 4 and 5. Banks 0, 2, 3 and 5 lie in the centre band above the tag SRAMs,
the densest region of the block (3.3 cells per um2 against 1.9 to 2.3
elsewhere). The channel between banks 2 and 3 mixes bank logic (11,600 cells)
with the AXI master (2,800), part of the commit unit (2,600) and the register
port and file (2,000). The commit unit takes the north band between the walker
SRAMs and the copy queue's register file, where its 288 slot clock gates
(``u_low_gate``, ``u_high_gate``) are placed in tight clusters. The overlays
count 8,019 clock buffers and inverters (with the tree's dummy loads), 683
clock gates and 12,082 hold buffers. Hold buffers are 12.7% of the cells in
the north band and 11.3% in the channel of banks 2 and 3, against 5.3% in the
centre band.

3 Router markers
================

.. image:: run_e1_markers.png

The ECO route of run E1 ends with 12,342 markers, against 12,505 in run E's
route. The counts by type and layer are below.

====================== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ====== ======
Type                   M1    M2    M3    M4    M5    M6    V2    V3    V4    V5    Run E1 Run E
====================== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ====== ======
Lef58EolKeepOut        0     3,369 636   541   33    15    0     0     0     0     4,594  4,642
Lef58SpacingEndOfLine  0     698   179   125   9     5     0     0     0     0     1,016  1,003
Metal Spacing          611   261   1,958 329   71    8     0     0     0     0     3,238  3,239
Corner Spacing         0     0     0     1     0     0     0     0     0     0     1      1
Short                  0     521   399   166   4     1     0     0     0     0     1,091  1,155
Cut Short              0     0     0     0     0     0     21    3     1     0     25     14
Lef58CutSpacingTable   0     0     0     0     0     0     0     305   121   13    439    436
Recheck                35    1,035 774   94    0     0     0     0     0     0     1,938  2,015
All                    646   5,884 3,946 1,256 117   29    21    308   122   13    12,342 12,505
====================== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ====== ======

The regions drawn in the picture divide the markers as follows. A channel runs
between the pins of a column pair up to the top of the tag SRAMs, the centre
band lies between that line (y = 110 um) and the bottom of the north macros (y
= 152 um), and the north band above it.

=========================== ======= ============================ ==============
Region                      Markers Per 1000 um2 outside macros  Per 1000 cells
=========================== ======= ============================ ==============
Channel of banks 0 and 1    1,253   152                          67
Channel of banks 2 and 3    1,528   186                          79
Channel of banks 4 and 5    1,425   173                          79
Centre band                 4,308   308                          94
North band                  3,822   185                          98
=========================== ======= ============================ ==============

The markers follow the cell density, and not the SRAM pins. The centre band
carries the most per area, and the channels the fewest per cell. Only 381
markers (3.1%) lie within 5 um of a macro signal pin, and 26 within 2 um, so
pin access at the SRAM edges is not a cause. The M2 end-of-line markers
(4,067) and the M3 spacing markers (1,958) are spread over all the placed
logic. The markers gather instead around the clock gates. Within 5 um of a
clock gate lie 26% of the cells but 43% of the markers, including 51% of the
M1 and M2 shorts, 49% of the M3 spacing markers and 62% of the M4 to M7
shorts. The densest 10 um squares are those of the commit unit's gate clusters
in the north band (196 markers in the square from x = 180 um, y = 180 um). Per
cell, the commit unit carries 165 markers in 1000 and the banks 76 to 89.

4 Global-route congestion
=========================

.. image:: run_e_congestion.png

The map is the one that the global router stores in the database, with the
capacity and usage of every gcell (0.57 um) and layer. It was read from run
E's ``5_1_grt.odb`` and not from the router's congestion report, which lists
only the gcells over capacity and had none at the end of the run. The router's
usage counts the tracks that blockages, the power straps and the layer
adjustment of 0.25 take, and not only the wires, so a layer reads higher than
its share of wire demand. M7 reads 60% with 1.3% of wire demand, so most of
its usage is blockage. On M2 to M4 the gcells over the macros are full and are
left out of the figures. A global route run again on the same database in a
scratch session gave the same layer means on M3 to M7 within 0.1 point.

The figures per layer are below, with the wire demand from the router's final
report of run E.

===== ============ ======== =============== ==========================================
Layer Wire demand  Map mean Gcells >= 90%   Hottest 10 um squares (x, y in um)
===== ============ ======== =============== ==========================================
M2    39.8%        67.5%    46,185          (120, 110) 93%, (70, 70) 91%, (260, 70) 91%
M3    36.4%        54.7%    10,505          (130, 100) 87%, (200, 100) 86%
M4    32.5%        50.9%    11,604          (120, 110) 89%, (270, 60) 85%
M5    12.8%        45.2%    6,003           (200, 100) 87%, (120, 100) 84%
M6    21.5%        53.2%    6,885           (120, 110) 91%, (120, 140) 90%
M7    1.3%         60.3%    283             (130, 110) 70%
===== ============ ======== =============== ==========================================

The hot spot of every layer but M3 lies above the column pair of banks 1 and
2, from the top of their tag SRAMs into the centre band (x = 100 to 130 um, y
= 100 to 150 um). The tops of the other columns (x = 200 um) follow on M3 and
M5, and the middles of the channels of banks 0 and 1 and of banks 4 and 5 on
M2 and M4, where banks 1 and 4 are placed. No gcell exceeds its capacity. The
hot spot above banks 1 and 2 also holds many markers (124 in the square from x
= 130 um, y = 110 um), but the densest marker squares are the commit unit's
gate clusters, where the map reads lower.

5 Clock arrival
===============

.. image:: run_e1_clock_arrival.png

Arrivals are the late rising-edge arrivals at the slow corner with propagated
clocks, from run E1's final SPEF read into the slow corner only
(``constraints/func.sdc``, derates included). Every flop, clock gate and SRAM
clock pin on a clock net is shown, 36,425 sinks in all. The colour scale spans
the 1st to the 99th percentile of clk_core. The arrivals per group of sinks
are below.

=================================== ====== ======== =========== ========
Sinks                               Count  Min (ps) Median (ps) Max (ps)
=================================== ====== ======== =========== ========
clk_core flops behind a clock gate  25,751 464.8    527.9       609.3
clk_core flops on the ungated tree  9,890  518.6    534.5       592.2
clk_core clock gates (CLK pin)      683    298.4    441.2       486.2
SRAM and register-file clock pins   19     382.0    438.2       510.1
clk_reg flops                       82     68.7     69.3        70.0
=================================== ====== ======== =========== ========

The latest sinks (568 ps and later, 1,274 flops) are mostly (864) the commit
unit's entry registers behind ``g_entry[].u_entry_gate`` in the north band (x
= 133 to 184 um, y = 180 to 209 um, median 537 ps, up to 587 ps). The banks'
fill-stage registers at the top of the channel of banks 2 and 3 follow (x =
143 to 185 um, y = 98 to 112 um). The earliest clk_core flops (before 483 ps,
834 flops) are all gated, and 653 of them sit behind four gates: the walker's
``u_queue_gate`` beside its SRAMs (median 478 ps), the copy queue's
``u_spare_gate`` and ``u_out_gate`` at the east edge (476 and 479 ps) and the
AXI read buffer's ``u_out_gate`` (477 ps). A clock gate drives a median of 41
flops, which arrive about 95 ps after its clock pin (80 to 178 ps), within a
median spread of 3.1 ps. The SRAM clock pins arrive about 94 ps ahead of the
median flop. The clk_reg tree of the register file at the west edge is drawn
in grey.

6 Not covered
=============

The markers are the detailed router's own and not sign-off's DRC. The unit
of the unnamed cells is an estimate from the netlist, as section 2 gives.
The congestion map includes blockages, so it is not a map of wire demand
alone. The clock arrivals were taken at the slow corner only, and the fast
corner was not loaded.
