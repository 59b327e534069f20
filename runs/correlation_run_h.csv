endpoint,kind,place,cts,grt,extracted
"g_bank[3].u_refcount_bank.u_inflight_table.state[22]$_SDFFE_PP0P_/D",register,58.03,49.79,22.6,3.27
"g_bank[3].u_refcount_bank.u_inflight_table.invalidate_entry[8]$_SDFF_PP0_/D",register,54.27,103.79,55.55,24.14
"g_bank[3].u_refcount_bank.u_inflight_table.state[14]$_SDFFE_PP0P_/D",register,66.76,103.94,53.69,24.55
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[7].u_gate.u_cell_part3/ENA",gating,158.02,95.72,58.67,25.27
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell/ENA",gating,182.05,69.59,53.52,25.38
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell/ENA",gating,186.98,45.76,53.33,26.03
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[10].u_gate.u_cell_part2/ENA",gating,144.53,53.52,57.72,26.34
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[7].u_gate.u_cell_part4/ENA",gating,158.02,98.03,60.0,26.87
"g_bank[3].u_refcount_bank.u_inflight_table.state[31]$_SDFFE_PP0P_/D",register,69.16,70.24,49.48,26.92
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell_part2/ENA",gating,186.98,47.23,53.67,27.04
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell/ENA",gating,170.2,73.64,57.06,27.16
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[10].u_gate.u_cell_part3/ENA",gating,144.53,54.9,57.57,27.41
"g_bank[3].u_refcount_bank.u_inflight_table.state[15]$_SDFFE_PP0P_/D",register,68.78,107.45,56.55,28.15
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[11].u_gate.u_cell/ENA",gating,182.81,70.29,56.43,29.45
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[7].u_gate.u_cell/ENA",gating,158.02,83.57,56.08,30.61
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[12].u_gate.u_cell_part4/ENA",gating,105.9,46.59,48.27,30.86
"g_bank[3].u_refcount_bank.u_inflight_table.state[24]$_SDFFE_PP0P_/D",register,64.17,62.34,50.78,32.34
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[12].u_gate.u_cell_part1/ENA",gating,105.9,52.86,54.05,32.55
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[7].u_gate.u_cell_part1/ENA",gating,158.02,85.56,57.95,32.55
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell_part3/ENA",gating,186.98,54.91,58.26,32.64
"g_bank[3].u_refcount_bank.u_inflight_table.state[25]$_SDFFE_PP0P_/D",register,61.03,62.02,52.9,32.72
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[4].u_gate.u_cell_part2/ENA",gating,143.47,52.81,60.12,33.03
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell_part1/ENA",gating,174.31,50.29,55.97,33.36
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell_part5/ENA",gating,186.98,60.48,60.37,33.55
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[12].u_gate.u_cell_part3/ENA",gating,105.9,51.67,51.94,34.34
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell_part4/ENA",gating,186.98,61.07,59.78,34.69
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell_part2/ENA",gating,174.31,53.61,59.0,36.16
"g_bank[2].u_refcount_bank.candidate_update[45]$_DFF_P_/D",register,68.0,55.43,41.0,36.62
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[10].u_gate.u_cell/ENA",gating,212.13,84.8,64.37,37.21
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[1].u_gate.u_cell_part6/ENA",gating,177.3,62.23,63.0,37.22
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[1].u_gate.u_cell_part5/ENA",gating,177.3,62.23,62.06,37.7
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[1].u_gate.u_cell_part4/ENA",gating,177.3,63.62,61.9,38.01
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell/ENA",gating,174.31,55.86,62.47,38.22
"g_bank[3].u_refcount_bank.u_inflight_table.state[20]$_SDFFE_PP0P_/D",register,69.34,70.07,67.76,38.87
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[1].u_gate.u_cell_part2/ENA",gating,177.3,63.56,62.74,39.01
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[1].u_gate.u_cell_part3/ENA",gating,177.3,63.82,63.32,39.17
"g_bank[3].u_refcount_bank.u_inflight_table.state[23]$_SDFFE_PP0P_/D",register,62.0,90.38,59.82,39.22
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell_part1/ENA",gating,94.81,59.6,67.18,39.35
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell_part1/ENA",gating,186.98,60.49,69.41,39.65
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[1].u_gate.u_cell_part1/ENA",gating,177.3,58.54,63.82,39.71
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[1].u_gate.u_cell/ENA",gating,177.3,58.71,63.68,39.79
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[7].u_gate.u_cell_part2/ENA",gating,158.02,86.22,52.96,39.83
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell_part4/ENA",gating,94.81,56.85,64.79,40.02
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[11].u_gate.u_cell_part4/ENA",gating,99.51,56.89,57.47,40.59
"g_bank[2].u_refcount_bank.candidate_update[48]$_DFF_P_/D",register,73.65,60.05,44.1,41.06
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell_part2/ENA",gating,127.7,69.87,72.04,41.61
"g_bank[3].u_refcount_bank.u_inflight_table.state[21]$_SDFFE_PP0P_/D",register,70.8,73.25,72.84,41.94
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell_part1/ENA",gating,199.56,84.76,63.22,41.99
"g_bank[2].u_refcount_bank.candidate_update[39]$_DFF_P_/D",register,75.73,63.66,47.74,41.99
"g_bank[3].u_refcount_bank.u_inflight_table.invalidate_entry[0]$_SDFF_PP0_/D",register,91.66,112.31,69.27,42.23
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell_part4/ENA",gating,127.7,69.82,72.94,42.26
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell_part2/ENA",gating,170.2,97.3,82.25,42.36
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[4].u_gate.u_cell/ENA",gating,143.47,61.89,72.48,42.41
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell_part3/ENA",gating,94.81,59.79,66.27,42.45
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[4].u_gate.u_cell_part1/ENA",gating,143.47,62.35,72.93,42.55
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell_part3/ENA",gating,127.7,71.41,72.82,42.85
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[11].u_gate.u_cell_part6/ENA",gating,182.81,79.61,57.38,43.52
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[9].u_gate.u_cell/ENA",gating,185.72,66.17,67.64,44.11
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[5].u_gate.u_cell_part1/ENA",gating,183.18,87.08,77.11,44.21
"g_bank[0].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell_part5/ENA",gating,110.35,42.83,38.68,44.68
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[11].u_gate.u_cell_part1/ENA",gating,182.81,81.22,59.12,44.93
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[9].u_gate.u_cell_part1/ENA",gating,185.72,66.54,68.33,45.32
"g_bank[3].u_refcount_bank.u_inflight_table.state[6]$_SDFFE_PP0P_/D",register,103.33,99.4,74.98,45.45
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[4].u_gate.u_cell_part1/ENA",gating,173.2,82.88,70.94,45.63
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell/ENA",gating,116.36,45.37,62.65,45.69
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell/ENA",gating,177.33,101.31,72.62,45.79
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell_part3/ENA",gating,177.33,101.63,73.08,46.02
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[4].u_gate.u_cell/ENA",gating,173.2,83.33,71.41,46.12
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[10].u_gate.u_cell_part1/ENA",gating,212.13,88.26,60.71,46.64
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[10].u_gate.u_cell_part4/ENA",gating,157.19,54.38,63.69,46.74
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell/ENA",gating,199.56,89.95,68.15,46.81
"g_bank[3].u_refcount_bank.u_inflight_table.state[19]$_SDFFE_PP0P_/D",register,77.34,90.06,67.64,46.81
"g_bank[3].u_refcount_bank.u_inflight_table.state[7]$_SDFFE_PP0P_/D",register,103.26,100.84,76.01,46.85
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[5].u_gate.u_cell/ENA",gating,172.83,63.84,70.18,47.01
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[5].u_gate.u_cell/ENA",gating,183.18,89.29,79.81,47.02
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[5].u_gate.u_cell_part3/ENA",gating,172.83,63.58,71.97,47.05
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[5].u_gate.u_cell_part2/ENA",gating,172.83,63.52,70.59,47.13
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[10].u_gate.u_cell/ENA",gating,144.53,62.67,67.91,47.28
"g_bank[3].u_refcount_bank.u_inflight_table.state[28]$_SDFFE_PP0P_/D",register,61.79,100.76,70.18,47.38
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[1].u_gate.u_cell_part3/ENA",gating,169.63,72.31,81.47,47.81
"g_bank[2].u_refcount_bank.candidate_update[44]$_DFF_P_/D",register,88.17,67.84,49.11,47.83
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell_part1/ENA",gating,116.36,46.86,63.21,47.92
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell_part2/ENA",gating,116.36,48.4,62.09,48.02
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[1].u_gate.u_cell_part4/ENA",gating,169.63,71.89,81.66,48.13
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell_part3/ENA",gating,116.36,43.05,51.26,48.72
"g_bank[2].u_refcount_bank.candidate_update[50]$_DFF_P_/D",register,93.58,72.19,50.14,48.74
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[10].u_gate.u_cell_part3/ENA",gating,157.19,55.62,65.13,48.91
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell_part1/ENA",gating,177.33,106.46,76.42,49.21
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[9].u_gate.u_cell_part2/ENA",gating,185.72,73.11,74.74,49.23
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell_part3/ENA",gating,121.45,72.28,76.46,49.46
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[12].u_gate.u_cell/ENA",gating,176.54,101.98,78.39,49.56
"g_bank[2].u_refcount_bank.candidate_update[22]$_DFF_P_/D",register,92.71,72.09,52.15,49.81
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[5].u_gate.u_cell_part1/ENA",gating,172.83,70.1,73.03,49.84
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell_part4/ENA",gating,121.45,71.54,76.93,49.84
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[10].u_gate.u_cell/ENA",gating,157.19,58.33,66.25,49.88
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[6].u_gate.u_cell_part1/ENA",gating,180.19,92.25,73.91,50.36
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[12].u_gate.u_cell_part3/ENA",gating,164.14,51.44,66.2,50.61
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[10].u_gate.u_cell_part1/ENA",gating,144.53,67.2,70.18,50.66
"g_bank[3].u_refcount_bank.u_inflight_table.state[0]$_SDFFE_PP0P_/D",register,94.77,117.9,71.9,50.7
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[1].u_gate.u_cell_part2/ENA",gating,169.63,77.6,84.63,50.74
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[6].u_gate.u_cell/ENA",gating,180.19,93.31,74.33,50.88
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[12].u_gate.u_cell_part4/ENA",gating,164.14,51.53,68.75,50.98
"g_bank[3].u_refcount_bank.u_inflight_table.state[29]$_SDFFE_PP0P_/D",register,62.62,104.29,76.46,51.08
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[1].u_gate.u_cell_part1/ENA",gating,169.63,80.32,85.59,51.56
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[10].u_gate.u_cell_part2/ENA",gating,157.19,60.22,67.09,51.91
"g_bank[0].u_refcount_bank.candidate_update[2]$_DFF_P_/D",register,93.79,59.84,48.4,52.02
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell_part5/ENA",gating,170.2,105.63,76.88,52.28
"g_bank[0].u_refcount_bank.candidate_update[3]$_DFF_P_/D",register,94.43,61.39,48.99,52.61
"g_bank[2].u_refcount_bank.candidate_update[21]$_DFF_P_/D",register,95.56,75.66,52.53,52.71
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell_part2/ENA",gating,121.45,77.48,80.41,52.74
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell_part2/ENA",gating,182.05,104.23,88.75,53.07
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[12].u_gate.u_cell/ENA",gating,105.9,67.03,64.18,53.72
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[9].u_gate.u_cell/ENA",gating,129.27,49.53,64.43,53.79
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[13].u_gate.u_cell_part3/ENA",gating,159.67,58.14,68.02,53.8
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[13].u_gate.u_cell_part4/ENA",gating,159.67,57.23,69.81,53.96
"g_bank[0].u_refcount_bank.u_inflight_table.state[16]$_SDFFE_PP0P_/D",register,109.18,40.92,67.35,54.17
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[9].u_gate.u_cell_part1/ENA",gating,129.27,50.11,64.9,54.2
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[13].u_gate.u_cell_part4/ENA",gating,107.17,53.31,79.33,54.25
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell_part6/ENA",gating,199.1,73.49,73.09,54.43
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[11].u_gate.u_cell_part3/ENA",gating,99.51,70.4,73.42,54.6
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell/ENA",gating,78.65,49.23,62.86,54.68
"g_bank[0].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell_part6/ENA",gating,110.35,45.71,41.34,54.72
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[6].u_gate.u_cell/ENA",gating,201.94,70.27,72.83,55.02
"g_bank[0].u_refcount_bank.candidate_update[13]$_DFF_P_/D",register,80.31,53.79,38.65,55.11
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[4].u_gate.u_cell_part3/ENA",gating,148.8,80.29,87.37,55.16
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell_part3/ENA",gating,170.2,108.11,79.44,55.21
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[4].u_gate.u_cell_part4/ENA",gating,148.8,79.24,88.0,55.45
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[6].u_gate.u_cell_part2/ENA",gating,201.94,70.29,73.31,55.47
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[4].u_gate.u_cell_part2/ENA",gating,148.8,83.83,88.35,55.64
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell_part5/ENA",gating,199.1,74.61,72.6,55.73
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell_part2/ENA",gating,174.3,71.64,83.68,55.74
"g_bank[3].u_refcount_bank.u_inflight_table.state[8]$_SDFFE_PP0P_/D",register,85.14,112.73,76.29,55.92
"g_bank[3].u_refcount_bank.u_inflight_table.state[17]$_SDFFE_PP0P_/D",register,77.21,56.52,78.83,55.92
"g_bank[3].u_refcount_bank.lru[99]$_SDFFE_PP0P_/D",register,88.38,95.11,74.89,55.93
"g_bank[0].u_refcount_bank.candidate_update[5]$_DFF_P_/D",register,87.96,63.36,44.1,56.17
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[6].u_gate.u_cell/ENA",gating,81.75,52.32,63.62,56.2
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[3].u_gate.u_cell_part1/ENA",gating,187.69,99.31,84.12,56.25
"g_bank[3].u_refcount_bank.lru[114]$_SDFFE_PP0P_/D",register,88.38,94.81,73.88,56.38
"g_bank[0].u_refcount_bank.candidate_update[15]$_DFF_P_/D",register,82.5,55.43,40.79,56.41
"g_bank[1].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell_part2/ENA",gating,157.56,55.29,52.69,56.41
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell/ENA",gating,174.3,72.87,83.82,56.43
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[13].u_gate.u_cell_part3/ENA",gating,107.17,56.5,80.95,56.49
"g_bank[2].u_refcount_bank.candidate_update[49]$_DFF_P_/D",register,89.83,76.27,57.77,56.73
"g_bank[2].u_refcount_bank.candidate_update[23]$_DFF_P_/D",register,96.99,79.83,63.97,56.76
"g_bank[3].u_refcount_bank.lru[100]$_SDFFE_PP0P_/D",register,87.09,96.3,78.54,56.81
"g_bank[3].u_refcount_bank.lru[96]$_SDFFE_PP0P_/D",register,89.37,95.58,73.86,56.96
"g_bank[3].u_refcount_bank.lru[101]$_SDFFE_PP0P_/D",register,90.23,95.86,75.73,57.02
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[13].u_gate.u_cell_part2/ENA",gating,159.67,68.02,71.56,57.21
"g_bank[0].u_refcount_bank.candidate_update[1]$_DFF_P_/D",register,90.37,65.35,43.09,57.23
"g_bank[3].u_refcount_bank.lru[105]$_SDFFE_PP0P_/D",register,89.26,95.54,75.54,57.26
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell_part2/ENA",gating,105.07,60.62,68.22,57.3
"g_bank[3].u_refcount_bank.lru[108]$_SDFFE_PP0P_/D",register,90.24,95.29,75.64,57.31
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[6].u_gate.u_cell_part3/ENA",gating,201.94,73.26,75.97,57.4
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[3].u_gate.u_cell/ENA",gating,187.69,100.27,84.96,57.47
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[6].u_gate.u_cell_part1/ENA",gating,201.94,74.91,75.1,57.51
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[9].u_gate.u_cell_part3/ENA",gating,129.27,57.05,64.76,57.51
"g_bank[3].u_refcount_bank.lru[98]$_SDFFE_PP0P_/D",register,88.72,95.38,74.68,57.52
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[9].u_gate.u_cell_part2/ENA",gating,129.27,53.28,65.93,57.61
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[13].u_gate.u_cell/ENA",gating,163.95,102.66,87.94,57.61
"g_bank[3].u_refcount_bank.lru[113]$_SDFFE_PP0P_/D",register,90.59,96.26,74.07,57.84
"g_bank[3].u_refcount_bank.lru[106]$_SDFFE_PP0P_/D",register,89.75,95.93,75.17,57.9
"g_bank[0].u_refcount_bank.candidate_update[52]$_DFF_P_/D",register,95.4,54.25,45.63,58.18
"g_bank[0].u_refcount_bank.candidate_update[12]$_DFF_P_/D",register,84.87,58.63,42.58,58.19
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[11].u_gate.u_cell_part2/ENA",gating,182.81,105.25,92.6,58.23
"g_bank[0].u_refcount_bank.candidate_update[4]$_DFF_P_/D",register,90.29,64.76,44.14,58.39
"g_bank[0].u_refcount_bank.candidate_update[14]$_DFF_P_/D",register,83.54,58.33,42.92,58.41
"g_bank[3].u_refcount_bank.lru[109]$_SDFFE_PP0P_/D",register,90.65,96.44,76.71,58.71
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell_part1/ENA",gating,105.07,65.51,60.28,58.76
"g_bank[0].u_refcount_bank.candidate_update[19]$_DFF_P_/D",register,84.2,64.55,46.93,58.81
"g_bank[3].u_refcount_bank.u_inflight_table.invalidate_entry[15]$_SDFF_PP0_/D",register,83.37,108.96,85.9,58.86
"g_bank[1].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell_part1/ENA",gating,157.56,56.72,53.78,58.98
"g_bank[0].u_refcount_bank.candidate_update[8]$_DFF_P_/D",register,90.57,65.52,45.07,58.99
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[6].u_gate.u_cell_part1/ENA",gating,81.75,55.48,66.61,59.17
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[10].u_gate.u_cell_part1/ENA",gating,157.19,70.2,77.08,59.28
"g_bank[3].u_refcount_bank.u_inflight_table.state[9]$_SDFFE_PP0P_/D",register,87.14,115.51,81.26,59.34
"g_bank[3].u_refcount_bank.u_inflight_table.state[16]$_SDFFE_PP0P_/D",register,81.2,60.75,84.09,59.8
"g_bank[0].u_refcount_bank.candidate_update[6]$_DFF_P_/D",register,90.64,65.8,45.51,59.82
"g_bank[0].u_refcount_bank.candidate_update[16]$_DFF_P_/D",register,82.44,61.52,42.08,59.88
"g_bank[3].u_refcount_bank.lru[116]$_SDFFE_PP0P_/D",register,89.5,96.91,79.53,59.98
"g_bank[3].u_refcount_bank.lru[117]$_SDFFE_PP0P_/D",register,88.39,96.39,77.55,60.03
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell_part1/ENA",gating,78.65,53.58,65.94,60.23
"g_bank[3].u_refcount_bank.lru[97]$_SDFFE_PP0P_/D",register,90.01,99.84,79.13,60.24
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell/ENA",gating,105.07,66.19,61.91,60.3
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell/ENA",gating,94.81,72.09,75.68,60.46
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell_part3/ENA",gating,174.3,86.16,88.98,60.61
"g_bank[3].u_refcount_bank.u_inflight_table.state[1]$_SDFFE_PP0P_/D",register,100.56,126.21,83.61,60.67
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[3].u_gate.u_cell_part4/ENA",gating,121.29,39.63,50.88,60.96
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[7].u_gate.u_cell_part4/ENA",gating,122.13,90.49,98.2,60.99
"g_bank[3].u_refcount_bank.lru[112]$_SDFFE_PP0P_/D",register,90.88,98.57,79.43,61.39
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell_part3/ENA",gating,105.07,59.56,61.06,61.44
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[9].u_gate.u_cell_part4/ENA",gating,129.27,59.19,57.47,61.55
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[13].u_gate.u_cell/ENA",gating,159.67,74.65,76.59,61.76
"g_bank[3].u_refcount_bank.lru[115]$_SDFFE_PP0P_/D",register,91.06,98.73,78.12,61.92
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[12].u_gate.u_cell/ENA",gating,83.17,52.95,69.89,61.97
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell_part1/ENA",gating,170.2,103.9,78.81,62.03
"g_bank[0].u_refcount_bank.candidate_update[0]$_DFF_P_/D",register,93.93,67.9,55.59,62.04
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[13].u_gate.u_cell_part1/ENA",gating,159.67,75.94,76.92,62.08
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell_part2/ENA",gating,78.65,59.02,67.35,62.19
"g_bank[4].u_refcount_bank.slot_older[54]$_SDFF_PP0_/D",register,86.42,75.72,77.07,62.26
"g_bank[3].u_refcount_bank.g_slot[5].u_gate.u_cell_part3/ENA",gating,171.66,92.51,80.82,62.33
