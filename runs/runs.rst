=====================
Clone engine: runs
=====================

Each run that decided something is listed below, with its record. Timing is
at the slow corner of the flow's own analysis, before extraction.

==================== =================== ========== ========== ========== ========== ===== ============ ===================
Run                  Stage reached       WNS        TNS        Hold WNS   Overflow   DRC   Area (um2)   Record
==================== =================== ========== ========== ========== ========== ===== ============ ===================
First synthesis      synthesis                                                            51,270       first_synthesis.rst
First placement      detailed placement  -246.8 ps  -2,429 ns  -9.2 ps                        56,780       first_placement.rst
==================== =================== ========== ========== ========== ========== ===== ============ ===================
