==================
Clone engine: runs
==================

Each run that decided something is listed below, with its record. Timing is
at the slow corner of the flow's own analysis, before extraction, with ideal
clocks. The first two runs had eight banks and the RTL of their day; the third
has six banks and the RTL of commit 2c803e6. Areas are cells and macros; the
third is taken from its utilization of 52.2% of a 78,856 um2 core. No run has
reached global routing, so the overflow and DRC columns are empty.

=================== ================== ========= ========= ======== ======== === ========== ====================
Run                 Stage reached      WNS       TNS       Hold WNS Overflow DRC Area (um2) Record
=================== ================== ========= ========= ======== ======== === ========== ====================
First synthesis (8) synthesis                                                    51,270     first_synthesis.rst
First placement (8) detailed placement -246.8 ps -2,429 ns -9.2 ps               56,780     first_placement.rst
Six banks, placed   detailed placement -8.6 ps   -16.5 ps  -10.2 ps              41,160     placement_6banks.rst
=================== ================== ========= ========= ======== ======== === ========== ====================
