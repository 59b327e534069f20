endpoint,kind,place,cts,grt,extracted
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[10].u_gate.u_cell_part2/ENA",gating,,53.52,44.18,19.86
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[10].u_gate.u_cell_part3/ENA",gating,,54.9,43.75,20.1
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[12].u_gate.u_cell_part4/ENA",gating,,46.59,34.46,23.1
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[7].u_gate.u_cell_part3/ENA",gating,,95.72,56.55,24.13
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell/ENA",gating,182.05,69.59,50.02,24.31
"g_bank[3].u_refcount_bank.u_inflight_table.state[31]$_SDFFE_PP0P_/D",register,69.16,70.24,15.87,24.56
"g_bank[3].u_refcount_bank.u_inflight_table.state[22]$_SDFFE_PP0P_/D",register,58.03,49.79,11.06,25.44
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[7].u_gate.u_cell_part4/ENA",gating,,98.03,57.87,25.85
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell/ENA",gating,170.2,73.64,51.57,26.14
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[12].u_gate.u_cell_part1/ENA",gating,,52.86,40.5,26.2
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[12].u_gate.u_cell_part3/ENA",gating,,51.67,38.27,26.91
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[11].u_gate.u_cell/ENA",gating,182.81,70.29,52.04,30.38
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[7].u_gate.u_cell/ENA",gating,158.02,83.57,51.74,30.61
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[7].u_gate.u_cell_part1/ENA",gating,,85.56,53.6,32.69
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell_part4/ENA",gating,,56.85,50.99,32.75
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell_part1/ENA",gating,,59.6,53.61,32.87
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell_part3/ENA",gating,,59.79,52.62,35.49
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[11].u_gate.u_cell_part4/ENA",gating,,56.89,50.07,36.5
"g_bank[2].u_refcount_bank.candidate_update[45]$_DFF_P_/D",register,68.0,55.43,43.03,36.68
"g_bank[3].u_refcount_bank.u_inflight_table.invalidate_entry[8]$_SDFF_PP0_/D",register,54.27,103.79,46.75,36.94
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell_part1/ENA",gating,,50.29,57.05,37.72
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell_part2/ENA",gating,,69.87,58.58,38.09
"g_bank[3].u_refcount_bank.lru[99]$_SDFFE_PP0P_/D",register,88.38,95.11,72.25,38.38
"g_bank[3].u_refcount_bank.lru[101]$_SDFFE_PP0P_/D",register,90.23,95.86,73.09,38.56
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[7].u_gate.u_cell_part2/ENA",gating,,86.22,50.1,38.65
"g_bank[3].u_refcount_bank.lru[114]$_SDFFE_PP0P_/D",register,88.38,94.81,71.24,38.84
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[4].u_gate.u_cell_part1/ENA",gating,,82.88,63.15,38.89
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell_part4/ENA",gating,,69.82,59.33,38.91
"g_bank[3].u_refcount_bank.lru[105]$_SDFFE_PP0P_/D",register,89.26,95.54,72.91,39.01
"g_bank[3].u_refcount_bank.lru[100]$_SDFFE_PP0P_/D",register,87.09,96.3,75.9,39.16
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[10].u_gate.u_cell/ENA",gating,144.53,62.67,63.38,39.24
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[4].u_gate.u_cell/ENA",gating,173.2,83.33,63.62,39.55
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell_part1/ENA",gating,,84.76,59.71,39.63
"g_bank[3].u_refcount_bank.lru[98]$_SDFFE_PP0P_/D",register,88.72,95.38,72.05,39.79
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[10].u_gate.u_cell/ENA",gating,212.13,84.8,60.91,39.86
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell_part3/ENA",gating,,71.41,59.34,39.88
"g_bank[3].u_refcount_bank.lru[96]$_SDFFE_PP0P_/D",register,89.37,95.58,71.23,39.91
"g_bank[3].u_refcount_bank.lru[106]$_SDFFE_PP0P_/D",register,89.75,95.93,72.53,40.21
"g_bank[3].u_refcount_bank.lru[108]$_SDFFE_PP0P_/D",register,90.24,95.29,73.0,40.64
"g_bank[3].u_refcount_bank.u_inflight_table.state[28]$_SDFFE_PP0P_/D",register,61.79,100.76,43.59,40.69
"g_bank[3].u_refcount_bank.lru[113]$_SDFFE_PP0P_/D",register,90.59,96.26,71.44,40.79
"g_bank[2].u_refcount_bank.candidate_update[48]$_DFF_P_/D",register,73.65,60.05,46.12,41.25
"g_bank[3].u_refcount_bank.lru[109]$_SDFFE_PP0P_/D",register,90.65,96.44,74.07,41.33
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell_part2/ENA",gating,,97.3,78.97,41.35
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell_part2/ENA",gating,,53.61,60.16,41.48
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[1].u_gate.u_cell_part6/ENA",gating,,62.23,66.55,41.94
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[9].u_gate.u_cell/ENA",gating,185.72,66.17,66.91,42.12
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell/ENA",gating,186.98,45.76,58.02,42.18
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell_part4/ENA",gating,,71.54,62.09,42.51
"g_bank[2].u_refcount_bank.candidate_update[39]$_DFF_P_/D",register,75.73,63.66,49.81,42.53
"g_bank[3].u_refcount_bank.lru[117]$_SDFFE_PP0P_/D",register,88.39,96.39,74.92,42.56
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell/ENA",gating,174.31,55.86,63.55,42.61
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[10].u_gate.u_cell_part1/ENA",gating,,67.2,65.65,42.63
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[1].u_gate.u_cell_part5/ENA",gating,,62.23,65.59,42.67
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[9].u_gate.u_cell_part1/ENA",gating,,66.54,67.6,42.68
"g_bank[3].u_refcount_bank.lru[116]$_SDFFE_PP0P_/D",register,89.5,96.91,76.9,42.68
"g_bank[3].u_refcount_bank.lru[97]$_SDFFE_PP0P_/D",register,90.01,99.84,76.5,42.71
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell_part3/ENA",gating,,72.28,61.77,42.86
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[1].u_gate.u_cell_part4/ENA",gating,,63.62,65.43,42.88
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell_part2/ENA",gating,,47.23,58.36,42.89
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[11].u_gate.u_cell_part6/ENA",gating,,79.61,54.46,42.92
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[1].u_gate.u_cell_part3/ENA",gating,,63.82,66.8,43.89
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[5].u_gate.u_cell_part1/ENA",gating,,87.08,71.43,43.99
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[1].u_gate.u_cell_part2/ENA",gating,,63.56,66.15,44.04
"g_bank[3].u_refcount_bank.u_inflight_table.state[29]$_SDFFE_PP0P_/D",register,62.62,104.29,49.72,44.11
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell/ENA",gating,199.56,89.95,64.64,44.29
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[11].u_gate.u_cell_part1/ENA",gating,,81.22,56.31,44.39
"g_bank[3].u_refcount_bank.lru[112]$_SDFFE_PP0P_/D",register,90.88,98.57,76.79,44.47
"g_bank[3].u_refcount_bank.u_inflight_table.state[14]$_SDFFE_PP0P_/D",register,66.76,103.94,47.47,44.52
"g_bank[3].u_refcount_bank.lru[115]$_SDFFE_PP0P_/D",register,91.06,98.73,75.48,44.74
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[1].u_gate.u_cell_part1/ENA",gating,,58.54,66.82,44.97
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[1].u_gate.u_cell/ENA",gating,177.3,58.71,66.69,45.06
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[12].u_gate.u_cell/ENA",gating,105.9,67.03,59.66,45.08
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell_part2/ENA",gating,,77.48,65.61,45.29
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell/ENA",gating,177.33,101.31,68.56,45.49
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell_part3/ENA",gating,,101.63,69.02,45.8
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[5].u_gate.u_cell/ENA",gating,183.18,89.29,74.13,46.61
"g_bank[0].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell_part5/ENA",gating,,42.83,40.01,46.67
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[9].u_gate.u_cell_part2/ENA",gating,,73.11,74.02,47.07
"g_bank[3].u_refcount_bank.lru[102]$_SDFFE_PP0P_/D",register,98.74,111.9,82.87,47.83
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell_part3/ENA",gating,,54.91,62.97,47.9
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell_part5/ENA",gating,,60.48,65.21,47.98
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[10].u_gate.u_cell_part1/ENA",gating,,88.26,58.72,48.1
"g_bank[3].u_refcount_bank.u_inflight_table.state[15]$_SDFFE_PP0P_/D",register,68.78,107.45,50.29,48.26
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell_part5/ENA",gating,,105.63,74.8,48.26
"g_bank[1].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell_part2/ENA",gating,,55.29,51.91,48.53
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[12].u_gate.u_cell/ENA",gating,176.54,101.98,73.92,48.6
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell_part1/ENA",gating,,106.46,72.36,49.31
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[4].u_gate.u_cell_part4/ENA",gating,,79.24,74.36,49.72
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell_part4/ENA",gating,,61.07,64.61,49.85
"g_bank[2].u_refcount_bank.candidate_update[44]$_DFF_P_/D",register,88.17,67.84,51.06,50.21
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[6].u_gate.u_cell_part1/ENA",gating,,92.25,69.61,50.34
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[4].u_gate.u_cell_part2/ENA",gating,,83.83,74.87,50.44
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[4].u_gate.u_cell_part3/ENA",gating,,80.29,73.88,50.45
"g_bank[2].u_refcount_bank.candidate_update[50]$_DFF_P_/D",register,93.58,72.19,52.13,50.55
"g_bank[2].u_refcount_bank.candidate_update[22]$_DFF_P_/D",register,92.71,72.09,54.14,50.77
"g_bank[1].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell_part1/ENA",gating,,56.72,52.1,50.78
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[6].u_gate.u_cell/ENA",gating,180.19,93.31,70.03,50.82
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell_part3/ENA",gating,,108.11,77.36,51.04
"g_bank[3].u_refcount_bank.lru[103]$_SDFFE_PP0P_/D",register,99.3,111.41,86.21,51.09
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[11].u_gate.u_cell_part3/ENA",gating,,70.4,59.54,51.17
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell_part2/ENA",gating,,104.23,87.47,51.4
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell/ENA",gating,94.81,72.09,71.17,51.92
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[13].u_gate.u_cell_part4/ENA",gating,,53.31,60.91,52.38
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[7].u_gate.u_cell_part4/ENA",gating,,90.49,79.78,52.46
"g_bank[3].u_refcount_bank.u_inflight_table.state[24]$_SDFFE_PP0P_/D",register,64.17,62.34,47.05,52.62
"g_bank[3].u_refcount_bank.u_inflight_table.state[25]$_SDFFE_PP0P_/D",register,61.03,62.02,49.01,52.64
"g_bank[3].u_refcount_bank.lru[118]$_SDFFE_PP0P_/D",register,99.29,113.37,86.76,53.08
"g_bank[3].u_refcount_bank.lru[21]$_SDFFE_PP0P_/D",register,97.62,112.47,90.47,53.12
"g_bank[0].u_refcount_bank.candidate_update[52]$_DFF_P_/D",register,95.4,54.25,45.63,53.3
"g_bank[0].u_refcount_bank.candidate_update[2]$_DFF_P_/D",register,93.79,59.84,48.4,53.61
"g_bank[3].u_refcount_bank.lru[22]$_SDFFE_PP0P_/D",register,101.26,116.8,91.15,53.63
"g_bank[0].u_refcount_bank.u_inflight_table.state[16]$_SDFFE_PP0P_/D",register,109.18,40.92,65.31,53.68
"g_bank[3].u_refcount_bank.lru[23]$_SDFFE_PP0P_/D",register,99.27,113.51,89.45,53.79
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell/ENA",gating,116.36,45.37,64.07,53.79
"g_bank[3].u_refcount_bank.lru[119]$_SDFFE_PP0P_/D",register,100.31,111.93,88.84,53.81
"g_bank[3].u_refcount_bank.lru[20]$_SDFFE_PP0P_/D",register,99.07,115.39,88.98,53.95
"g_bank[0].u_refcount_bank.candidate_update[3]$_DFF_P_/D",register,94.43,61.39,48.99,54.02
"g_bank[0].u_refcount_bank.candidate_update[13]$_DFF_P_/D",register,80.31,53.79,38.65,54.03
"g_bank[3].u_refcount_bank.lru[46]$_SDFFE_PP0P_/D",register,100.47,115.66,90.41,54.05
"g_bank[3].u_refcount_bank.lru[44]$_SDFFE_PP0P_/D",register,100.03,112.71,90.47,54.12
"g_bank[2].u_refcount_bank.candidate_update[21]$_DFF_P_/D",register,95.56,75.66,54.49,54.12
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell_part3/ENA",gating,,43.05,49.66,54.16
"g_bank[3].u_refcount_bank.lru[43]$_SDFFE_PP0P_/D",register,101.13,115.71,89.09,54.3
"g_bank[3].u_refcount_bank.lru[19]$_SDFFE_PP0P_/D",register,99.59,115.86,89.96,54.32
"g_bank[3].u_refcount_bank.lru[40]$_SDFFE_PP0P_/D",register,101.45,116.13,90.76,54.35
"g_bank[4].u_refcount_bank.slot_older[54]$_SDFF_PP0_/D",register,86.42,75.72,69.43,54.38
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell_part1/ENA",gating,,65.51,60.69,54.49
"g_bank[3].u_refcount_bank.lru[61]$_SDFFE_PP0P_/D",register,99.89,115.2,90.7,54.54
"g_bank[3].u_refcount_bank.u_inflight_table.state[20]$_SDFFE_PP0P_/D",register,69.34,70.07,58.89,54.54
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[4].u_gate.u_cell_part2/ENA",gating,,52.81,64.0,54.57
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[7].u_gate.u_cell_part2/ENA",gating,,91.4,82.02,54.75
"g_bank[4].u_refcount_bank.slot_older[50]$_SDFF_PP0_/D",register,88.32,78.71,71.25,54.76
"g_bank[3].u_refcount_bank.lru[16]$_SDFFE_PP0P_/D",register,100.54,116.43,91.47,54.77
"g_bank[3].u_refcount_bank.lru[45]$_SDFFE_PP0P_/D",register,101.08,116.89,91.36,54.89
"g_bank[3].u_refcount_bank.lru[47]$_SDFFE_PP0P_/D",register,100.32,113.6,91.38,54.93
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[7].u_gate.u_cell_part3/ENA",gating,,94.09,81.09,55.26
"g_bank[3].u_refcount_bank.u_inflight_table.state[19]$_SDFFE_PP0P_/D",register,77.34,90.06,59.62,55.3
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[13].u_gate.u_cell_part3/ENA",gating,,56.5,62.68,55.38
"g_bank[3].u_refcount_bank.lru[17]$_SDFFE_PP0P_/D",register,101.18,114.74,90.15,55.39
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[9].u_gate.u_cell/ENA",gating,197.06,83.02,77.1,55.4
"g_bank[3].u_refcount_bank.lru[18]$_SDFFE_PP0P_/D",register,101.6,115.24,92.41,55.42
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell_part1/ENA",gating,,60.49,74.0,55.5
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[3].u_gate.u_cell_part1/ENA",gating,,99.31,79.8,55.63
"g_bank[1].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell/ENA",gating,157.56,61.07,58.39,55.74
"g_bank[0].u_refcount_bank.candidate_update[15]$_DFF_P_/D",register,82.5,55.43,40.79,55.74
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell/ENA",gating,105.07,66.19,62.32,55.78
"g_bank[3].u_refcount_bank.u_inflight_table.invalidate_entry[15]$_SDFF_PP0_/D",register,83.37,108.96,56.31,55.91
"g_bank[0].u_refcount_bank.candidate_update[5]$_DFF_P_/D",register,87.96,63.36,44.1,56.08
"g_bank[4].u_refcount_bank.lru[46]$_SDFFE_PP0P_/D",register,43.79,80.76,72.61,56.27
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell_part1/ENA",gating,,46.86,64.51,56.29
"g_bank[4].u_refcount_bank.lru[47]$_SDFFE_PP0P_/D",register,43.15,80.14,73.98,56.34
"g_bank[4].u_refcount_bank.lru[123]$_SDFFE_PP0P_/D",register,46.31,87.92,80.34,56.45
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[9].u_gate.u_cell/ENA",gating,129.27,49.53,65.98,56.48
"g_bank[0].u_refcount_bank.candidate_update[19]$_DFF_P_/D",register,84.2,64.55,46.93,56.57
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[3].u_gate.u_cell/ENA",gating,187.69,100.27,80.64,56.57
"g_bank[4].u_refcount_bank.lru[42]$_SDFFE_PP0P_/D",register,42.53,80.32,72.86,56.58
"g_bank[3].u_refcount_bank.g_slot[5].u_gate.u_cell_part3/ENA",gating,,92.51,67.48,56.65
"g_bank[0].u_refcount_bank.candidate_update[1]$_DFF_P_/D",register,90.37,65.35,43.09,56.68
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell_part2/ENA",gating,,48.4,63.45,56.7
"g_bank[4].u_refcount_bank.lru[120]$_SDFFE_PP0P_/D",register,47.68,88.38,79.14,56.86
"u_axi_master.u_aw_buffer.out_data[47]$_DFF_P_/D",register,51.22,41.05,55.62,56.95
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[9].u_gate.u_cell_part1/ENA",gating,,50.11,66.45,56.96
"g_bank[3].u_refcount_bank.lru[36]$_SDFFE_PP0P_/D",register,101.2,115.96,95.76,57.04
"g_bank[0].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell_part6/ENA",gating,,45.71,43.54,57.09
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell_part2/ENA",gating,,60.62,69.4,57.1
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell/ENA",gating,78.65,49.23,64.36,57.16
"g_bank[3].u_refcount_bank.g_slot[5].u_gate.u_cell_part2/ENA",gating,,92.5,67.28,57.21
"g_bank[4].u_refcount_bank.lru[124]$_SDFFE_PP0P_/D",register,46.14,88.04,79.69,57.23
"g_bank[2].u_refcount_bank.candidate_update[49]$_DFF_P_/D",register,89.83,76.27,60.24,57.23
"g_bank[4].u_refcount_bank.lru[121]$_SDFFE_PP0P_/D",register,48.12,89.5,78.72,57.25
"g_bank[4].u_refcount_bank.lru[127]$_SDFFE_PP0P_/D",register,46.71,88.3,79.1,57.29
"g_bank[2].u_refcount_bank.candidate_update[23]$_DFF_P_/D",register,96.99,79.83,65.52,57.38
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[5].u_gate.u_cell_part4/ENA",gating,,90.76,79.27,57.38
"g_bank[3].u_refcount_bank.lru[35]$_SDFFE_PP0P_/D",register,101.85,116.61,94.75,57.4
"g_bank[3].u_refcount_bank.u_inflight_table.state[21]$_SDFFE_PP0P_/D",register,70.8,73.25,63.94,57.6
"g_bank[4].u_refcount_bank.lru[75]$_SDFFE_PP0P_/D",register,55.59,84.82,74.49,57.61
"g_bank[0].u_refcount_bank.candidate_update[16]$_DFF_P_/D",register,82.44,61.52,42.08,57.61
"g_bank[4].u_refcount_bank.slot_older[51]$_SDFF_PP0_/D",register,88.76,79.39,73.71,57.68
"g_bank[4].u_refcount_bank.lru[125]$_SDFFE_PP0P_/D",register,47.54,88.47,79.41,57.69
"g_bank[0].u_refcount_bank.candidate_update[4]$_DFF_P_/D",register,90.29,64.76,44.14,57.75
"g_bank[4].u_refcount_bank.lru[43]$_SDFFE_PP0P_/D",register,45.2,83.11,73.14,57.82
"g_bank[0].u_refcount_bank.candidate_update[12]$_DFF_P_/D",register,84.87,58.63,42.58,57.92
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[3].u_gate.u_cell/ENA",gating,152.24,86.72,74.02,58.01
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[13].u_gate.u_cell_part4/ENA",gating,,57.23,70.44,58.18
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[13].u_gate.u_cell_part3/ENA",gating,,58.14,68.5,58.22
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[1].u_gate.u_cell_part4/ENA",gating,,71.89,68.36,58.25
"g_bank[0].u_refcount_bank.candidate_update[14]$_DFF_P_/D",register,83.54,58.33,42.92,58.25
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[13].u_gate.u_cell/ENA",gating,163.95,102.66,83.51,58.28
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell_part3/ENA",gating,,59.56,59.29,58.31
"g_bank[4].u_refcount_bank.lru[74]$_SDFFE_PP0P_/D",register,55.91,85.25,73.7,58.43
"g_bank[0].u_refcount_bank.candidate_update[8]$_DFF_P_/D",register,90.57,65.52,45.08,58.49
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[11].u_gate.u_cell_part2/ENA",gating,,105.25,90.42,58.57
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[1].u_gate.u_cell_part3/ENA",gating,,72.31,68.32,58.64
"g_bank[4].u_refcount_bank.lru[76]$_SDFFE_PP0P_/D",register,56.15,85.5,75.39,58.73
"g_bank[4].u_refcount_bank.lru[40]$_SDFFE_PP0P_/D",register,45.56,86.85,79.84,58.8
"g_bank[4].u_refcount_bank.lru[41]$_SDFFE_PP0P_/D",register,46.4,87.09,79.58,58.92
"g_bank[3].u_refcount_bank.lru[10]$_SDFFE_PP0P_/D",register,105.9,119.25,94.1,59.03
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[5].u_gate.u_cell_part2/ENA",gating,,95.3,81.22,59.04
"g_bank[3].u_refcount_bank.lru[42]$_SDFFE_PP0P_/D",register,101.42,116.56,95.25,59.05
