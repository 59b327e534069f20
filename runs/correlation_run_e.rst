==================================================
Run record: stage timing against extraction, run E
==================================================

1 Method
========

Run E's databases after placement, after the clock tree, after global routing
and after detailed routing were each read in an openroad session of their own
by ``scripts/correlation.tcl`` (``make correlation``). Every session reads
``constraints/func.sdc``, the file sign-off reads, at the slow corner. Its
clk_core period (1,176 ps) and setup uncertainty (35 ps) equal those of the
stages' own SDC files. After the tree the SDC is read a second time against
the propagated clocks, as the flow does.

The endpoints are the 200 worst setup endpoints of the extracted timing and the
100 worst clock-gating checks (``ENA`` of ``ICGx1``) of the 683 in the block,
260 in all, since 40 gating checks are among the 200. The extracted session
read -141.93 ps, sign-off's figure for run E. Each stage is read as listed below.

=========== ======================= ================================== =========== ==============
Stage       Database                Parasitics                         Clocks      Worst setup
=========== ======================= ================================== =========== ==============
place       ``3_place.odb``         Placement estimate                 Ideal       +23.9 ps
cts         ``4_cts.odb``           Placement estimate                 Propagated  -2.9 ps
grt         ``5_1_grt.odb``         Global routing, from the guides    Propagated  -134.0 ps
                                    stored in the database
extracted   ``5_3_fillcell.odb``    ``5_4_eco_before.spef``, kit's via Propagated  -141.9 ps
                                    resistances, both corners
=========== ======================= ================================== =========== ==============

Global routing was not run again. ``estimate_parasitics -global_routing`` uses
the guides that the route stage stored in its database. ``read_guides`` on
``route.guide`` must not be used, because it turns the estimate off
(``GRT-0008``), and a session that used it read +43.8 ps with no wire
parasitics. Placement with the clocks propagated read -31,981 ps, because
before the tree the clk_core port drives 10,592 pins on one net. That reading
is not meaningful and is left out below.

2 Offsets by stage
==================

The offset of an endpoint is its slack at the stage less its extracted slack,
so a positive offset is optimism. The offsets at the 260 endpoints are given
below.

=========== ========= ========= ========== =========== ============ ============
Stage       Mean      Median    95th pct.  Most        Most         Within 20 ps
                                           optimistic  pessimistic
=========== ========= ========= ========== =========== ============ ============
place       +149.2    +141.0    +224.0     +273.8      +78.1        0
cts         +53.1     +50.1     +97.6      +151.6      -13.7        15
grt         -7.1      -7.5      +10.5      +30.8       -32.9        218
=========== ========= ========= ========== =========== ============ ============

Only one of the 260 endpoints fails at the tree stage, where the extracted
timing fails 228. Against the extracted timing the tree stage reads the data
arrival 29 ps early and the required time 24 ps late on average. Global
routing reads both late, by 48 to 53 ps and by 40 to 47 ps, and so comes
within 20 ps on 218 endpoints.

3 Clock-gating checks
=====================

Of the 100 gating checks, 73 are on the entry gates of the in-flight tables.
The stages read them as below.

=========== ========= ========= ========== =========== ============ ============
Stage       Mean      Median    95th pct.  Most        Most         Within 20 ps
                                           optimistic  pessimistic
=========== ========= ========= ========== =========== ============ ============
place       +157.1    +156.2    +224.7     +273.8      +78.1        0
cts         +53.5     +41.9     +103.7     +151.6      -13.7        15
grt         -8.5      -12.1     +17.8      +30.8       -32.9        65
=========== ========= ========= ========== =========== ============ ============

The register endpoints read alike, with a mean of +144.3, +52.9 and -6.2 ps.
The worst check of all, the gate of entry 11 in bank 2's table, is shown below
at each stage.

=========== =========== ============ ===========
Stage       Slack, ps   Arrival, ps  Required, ps
=========== =========== ============ ===========
place       +131.9      947.1        1079.0
cts         +9.7        1468.4       1478.1
grt         -134.0      1626.7       1492.6
extracted   -141.9      1596.9       1455.0
=========== =========== ============ ===========

The tree stage reads this path's data 128 ps earlier than the extraction, so
the tree stage's repair saw a met check (+9.7 ps) where sign-off found the worst
path of the block.

4 Layer parasitics
==================

The routed centre-line length on each layer and the number of vias on each
cut layer were taken from the wires of ``5_3_fillcell.odb`` for 142,869 signal
nets and 1,877 clock nets. The SPEF gives each net's total capacitance, which
includes coupling, and the sum of its resistors. The extraction merges wire and
via segments into one resistor, so per-unit figures were fitted by least
squares over the nets without an intercept. Resistance was fitted on lengths
and via counts, and capacitance on lengths alone. On a sample of 2,894 nets the
lengths agree with the wires' end points to 0.03%. The figures are compared
below with the platform's layer values, which the global-routing estimate uses.

======= ================ ================== ================== =============
Layer   Flow estimate    Extracted, signal  Extracted, clock   Routed, signal
        ohm/um, fF/um    ohm/um, fF/um      ohm/um, fF/um      / clock, um
======= ================ ================== ================== =============
M2      46.2, 0.185      29.7, 0.191        29.7, 0.180        228,560 / 9,295
M3      36.3, 0.154      31.3, 0.165        31.3, 0.167        387,871 / 9,730
M4      20.3, 0.189      18.0, 0.195        18.1, 0.149        274,240 / 10,246
M5      19.3, 0.172      19.0, 0.159        18.9, 0.154        89,124 / 7,811
M6      11.9, 0.176      11.9, 0.180        11.9, 0.196        104,339 / 1,117
M7      12.5, 0.147      12.5, 0.149        -                  5,271 / 0
======= ================ ================== ================== =============

The fitted via resistances are 17.5 to 17.8 ohm on V1 to V3 (kit 17.2),
12.1 to 12.2 ohm on V4 and V5 (kit 11.8) and 8.6 ohm on V6 (kit 8.2).
A signal net has 1.6 vias per micron of wire. The effective figures over whole
nets, vias included, are given below against the placement estimate.

=============== ======================== ================================
Nets            Placement estimate       Extracted, per routed um
=============== ======================== ================================
Signal          32.3 ohm/um, 0.173 fF/um 52.4 ohm/um (24.7 in wires),
                                         0.179 fF/um
Clock           19.3 ohm/um, 0.172 fF/um 51.4 ohm/um (24.3 in wires),
                (M5)                     0.165 fF/um
=============== ======================== ================================

The clock wires were not routed on M5 and above, as the flow's clock estimate
assumes. About three quarters of their length lies on M2 to M4. The
platform's own clock figure (51.4 ohm/um, 0.145 fF/um) matches the extracted
resistance, vias included.

5 What the offsets imply
========================

With the present settings a stage's reading needs the following setup margin
to cover the extracted timing at 95% of these endpoints: 225 ps after
placement, 100 ps after the tree and 11 ps after global routing. The tree
stage's repair ran with no setup margin (``SETUP_SLACK_MARGIN = 0``).

The tree stage was read again with trial wire settings sourced after the
flow's own (``CORRELATION_RC``), with the results below. The required-time
shift is the mean over the 260 endpoints against the extraction, and shows
how far the capture clock latency moves.

====== ====================== ====================== ====== ====== ====== ======= ======== ==========
Trial  Signal wire            Clock wire             Mean   Median 95th   Within  Worst    Required
       ohm/um, fF/um          ohm/um, fF/um                        pct.   20 ps   setup    shift
====== ====================== ====================== ====== ====== ====== ======= ======== ==========
Flow   32.3, 0.173            19.3, 0.172 (M5)       +53.1  +50.1  +97.6  15      -2.9     +24
a      32.3, 0.173            51.4, 0.165            +50.0  +46.7  +99.7  7       -28.8    +117
b      52.4, 0.179            51.4, 0.165            +22.2  +21.8  +49.9  112     -102.6   +117
d      60.0, 0.179            51.4, 0.165            +13.1  +14.0  +33.2  160     -128.4   +117
e      60.0, 0.188            51.4, 0.165            +0.6   +1.8   +20.9  218     -151.0   +117
c      60.0, 0.206            51.4, 0.165            -24.7  -23.0  -3.9   95      -196.3   +117
f      60.0, 0.188            19.3, 0.172 (M5)       +3.4   +4.7   +37.6  189     -131.3   +24
====== ====================== ====================== ====== ====== ====== ======= ======== ==========

The signal wire carries nearly all of the offset. The extracted figures per
routed micron (trial b) leave +22 ps, because the placement estimate measures
Steiner length, which is shorter than the routed length. Trial e brings the
mean within 1 ps and 218 endpoints within 20 ps, but its clock figure reads
the capture clock latency 117 ps later than the extraction. The tree stage
balances port registers and SRAM clocks on those latencies. Trial f keeps the
M5 clock estimate, which reads the capture clock 24 ps late, and still reads
the mean within 4 ps. In trial f the gate of entry 11 reads -51 ps at the tree
stage, and in trial e -81 ps, against +9.7 ps with the flow's settings.

The signal estimate of trial f (``set_wire_rc -signal -resistance 6.0e-2
-capacitance 1.88e-1``) with a setup margin of about 40 ps at the tree stage
would cover 95% of these endpoints. With the present estimates the margin
would have to be about 100 ps. The global-routing estimate needs no change on
these paths.

6 Worst endpoints
=================

The 20 worst endpoints by extracted slack are listed below, slack in ps. The
full table of 260 endpoints is ``runs/correlation_run_e.csv``, generated by
``scripts/correlation.tcl``.

.. code-block:: text

   endpoint                                                                   kind       place     cts     grt  extracted
   g_bank[2].u_refcount_bank.u_inflight_table.g_entry[11].u_gate.u_cell/ENA   gating     131.9     9.7  -134.0  -141.9
   g_bank[2].u_refcount_bank.u_inflight_table.g_entry[1].u_gate.u_cell/ENA    gating     114.3    12.1   -78.9  -109.7
   g_bank[2].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell/ENA   gating     117.1    16.0   -84.2   -93.0
   g_bank[2].u_refcount_bank.u_inflight_table.g_entry[5].u_gate.u_cell/ENA    gating     117.2    12.4   -86.1   -91.7
   g_bank[2].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell/ENA    gating     128.1     1.5   -81.2   -88.5
   g_bank[2].u_refcount_bank.u_inflight_table.g_entry[6].u_gate.u_cell/ENA    gating     110.3    12.6   -91.3   -82.3
   g_bank[2].u_refcount_bank.u_inflight_table.g_entry[12].u_gate.u_cell/ENA   gating     115.5    11.4   -75.9   -79.5
   g_bank[2].u_refcount_bank.u_inflight_table.g_entry[4].u_gate.u_cell/ENA    gating     124.1    11.2   -76.5   -77.8
   g_bank[2].u_refcount_bank.u_inflight_table.g_entry[7].u_gate.u_cell/ENA    gating     147.7    16.0   -59.1   -76.9
   g_bank[2].u_refcount_bank.u_inflight_table.g_entry[9].u_gate.u_cell/ENA    gating     159.1    40.8   -56.5   -76.5
   g_bank[2].u_refcount_bank.u_inflight_table.g_entry[10].u_gate.u_cell/ENA   gating     124.2    14.9   -71.8   -76.0
   g_bank[2].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell/ENA    gating     111.5     6.1   -74.7   -72.3
   u_axi_master.g_pair[0].pair_slot[83]$_DFF_P_/D                             register   201.3    47.6   -66.9   -66.2
   u_axi_master.g_pair[0].pair_slot[81]$_DFF_P_/D                             register   199.3    47.8   -62.9   -63.1
   g_bank[2].u_refcount_bank.u_inflight_table.g_entry[3].u_gate.u_cell/ENA    gating     122.3    29.1   -60.3   -62.8
   g_bank[3].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell/ENA   gating      80.3    36.0   -50.0   -56.4
   g_bank[3].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell/ENA   gating     106.8    42.5   -39.8   -48.8
   u_axi_master.g_pair[0].pair_slot[85]$_DFF_P_/D                             register   141.1    80.0   -39.1   -47.7
   u_axi_master.g_pair[0].pair_slot[82]$_DFF_P_/D                             register   206.8    50.2   -39.8   -46.3
   u_axi_master.g_pair[0].pair_slot[84]$_DFF_P_/D                             register   141.4    80.9   -48.9   -45.1

7 Not run
=========

Hold, the fast corner and the shift mode were not compared. Only run E was
read, and the trial wire figures were fitted on its 260 endpoints, so they need a
second run before they can be trusted elsewhere. The trials ran at the tree stage only.
Corrected layer values for the global-routing estimate (M2 and M3 resistance)
were not tried. Run E1 and sign-off itself were not read.
