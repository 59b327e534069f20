endpoint,kind,place,cts,grt,extracted
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[11].u_gate.u_cell/ENA",gating,131.91,9.7,-134.04,-141.93
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[1].u_gate.u_cell/ENA",gating,114.31,12.1,-78.92,-109.67
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell/ENA",gating,117.12,16.01,-84.15,-93.02
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[5].u_gate.u_cell/ENA",gating,117.16,12.42,-86.07,-91.67
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell/ENA",gating,128.11,1.49,-81.23,-88.48
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[6].u_gate.u_cell/ENA",gating,110.29,12.57,-91.31,-82.34
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[12].u_gate.u_cell/ENA",gating,115.55,11.43,-75.89,-79.49
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[4].u_gate.u_cell/ENA",gating,124.12,11.15,-76.54,-77.75
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[7].u_gate.u_cell/ENA",gating,147.74,15.96,-59.15,-76.93
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[9].u_gate.u_cell/ENA",gating,159.11,40.84,-56.51,-76.52
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[10].u_gate.u_cell/ENA",gating,124.24,14.93,-71.76,-76.01
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell/ENA",gating,111.49,6.09,-74.74,-72.27
"u_axi_master.g_pair[0].pair_slot[83]$_DFF_P_/D",register,201.27,47.58,-66.94,-66.15
"u_axi_master.g_pair[0].pair_slot[81]$_DFF_P_/D",register,199.34,47.76,-62.92,-63.1
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[3].u_gate.u_cell/ENA",gating,122.35,29.13,-60.32,-62.79
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell/ENA",gating,80.32,35.97,-50.02,-56.4
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell/ENA",gating,106.81,42.5,-39.77,-48.79
"u_axi_master.g_pair[0].pair_slot[85]$_DFF_P_/D",register,141.08,80.05,-39.14,-47.67
"u_axi_master.g_pair[0].pair_slot[82]$_DFF_P_/D",register,206.76,50.21,-39.79,-46.34
"u_axi_master.g_pair[0].pair_slot[84]$_DFF_P_/D",register,141.4,80.86,-48.88,-45.14
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[4].key[28]$_DFF_P_/D",register,140.44,9.31,-48.66,-44.66
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[5].key[28]$_DFF_P_/D",register,89.87,9.22,-47.9,-43.97
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[3].key[28]$_DFF_P_/D",register,119.3,9.99,-50.23,-43.62
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[1].key[28]$_DFF_P_/D",register,97.91,8.02,-51.76,-43.45
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[2].key[28]$_DFF_P_/D",register,129.43,10.99,-50.71,-43.15
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[3].key[25]$_DFF_P_/D",register,116.89,7.74,-47.39,-43.14
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[5].key[25]$_DFF_P_/D",register,90.59,8.63,-45.67,-42.97
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[8].key[28]$_DFF_P_/D",register,107.44,9.25,-50.41,-42.25
"g_bank[4].u_refcount_bank.g_slot[2].u_gate.u_cell/ENA",gating,148.56,2.79,-61.57,-42.03
"g_bank[2].u_refcount_bank.g_slot[5].u_gate.u_cell/ENA",gating,126.38,31.28,-40.04,-41.29
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[4].key[25]$_DFF_P_/D",register,110.73,10.64,-40.95,-41.25
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell/ENA",gating,123.18,3.21,-54.4,-40.67
"u_axi_master.u_aw_buffer.out_data[28]$_DFF_P_/D",register,83.7,9.58,-38.09,-40.04
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[3].key[17]$_DFF_P_/D",register,119.1,8.52,-48.82,-39.95
"g_bank[3].u_refcount_bank.g_slot[3].u_gate.u_cell/ENA",gating,104.89,55.21,-30.67,-39.5
"u_axi_master.g_pair[0].pair_slot[87]$_DFF_P_/D",register,210.33,56.48,-34.52,-39.43
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[8].key[25]$_DFF_P_/D",register,108.05,13.37,-42.22,-38.96
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[6].key[28]$_DFF_P_/D",register,108.75,13.75,-45.96,-38.85
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[4].key[17]$_DFF_P_/D",register,139.92,10.45,-44.17,-38.82
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[1].key[25]$_DFF_P_/D",register,97.85,9.92,-42.22,-38.49
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[5].key[17]$_DFF_P_/D",register,91.06,10.65,-44.55,-38.0
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[2].key[25]$_DFF_P_/D",register,127.69,12.35,-40.47,-37.95
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[1].key[17]$_DFF_P_/D",register,97.6,9.53,-46.17,-37.69
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[6].key[25]$_DFF_P_/D",register,103.18,14.31,-39.04,-37.58
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[2].key[17]$_DFF_P_/D",register,127.91,11.26,-44.4,-37.49
"g_bank[0].u_refcount_bank.u_inflight_table.g_entry[6].u_gate.u_cell/ENA",gating,141.8,4.13,-62.38,-37.42
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[9].key[28]$_DFF_P_/D",register,103.99,15.13,-42.29,-36.99
"u_axi_master.u_aw_buffer.out_data[34]$_DFF_P_/D",register,75.14,0.69,-50.89,-36.83
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[8].key[17]$_DFF_P_/D",register,104.62,11.28,-44.44,-36.4
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[6].key[17]$_DFF_P_/D",register,104.3,13.26,-41.35,-36.31
"g_bank[2].u_refcount_bank.g_slot[1].u_gate.u_cell/ENA",gating,128.72,32.29,-42.87,-36.23
"g_bank[4].u_refcount_bank.fill_stage_key[30]$_DFF_P_/D",register,154.99,62.14,-7.99,-36.21
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[9].key[25]$_DFF_P_/D",register,103.95,16.16,-38.27,-35.95
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[7].key[25]$_DFF_P_/D",register,96.09,16.92,-36.12,-35.41
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[2].key[33]$_DFF_P_/D",register,127.78,17.27,-41.37,-35.22
"g_bank[1].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell/ENA",gating,173.94,1.05,-56.07,-34.97
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[3].key[33]$_DFF_P_/D",register,119.77,17.21,-41.06,-34.25
"g_bank[2].u_refcount_bank.g_slot[2].u_gate.u_cell/ENA",gating,133.72,33.03,-38.94,-34.24
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[7].key[28]$_DFF_P_/D",register,97.97,18.15,-41.36,-34.17
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[5].key[33]$_DFF_P_/D",register,89.36,16.47,-40.96,-34.14
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[7].key[17]$_DFF_P_/D",register,95.24,16.19,-38.99,-34.12
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell/ENA",gating,141.24,5.28,-45.62,-34.05
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[4].key[33]$_DFF_P_/D",register,111.84,17.74,-40.04,-33.12
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[9].key[17]$_DFF_P_/D",register,103.88,16.3,-40.22,-32.79
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[11].u_gate.u_cell/ENA",gating,116.61,62.58,-20.53,-32.61
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[10].key[25]$_DFF_P_/D",register,100.03,20.31,-33.86,-32.61
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[1].key[33]$_DFF_P_/D",register,98.62,15.68,-43.97,-32.33
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[4].key[19]$_DFF_P_/D",register,109.68,15.17,-39.8,-31.92
"g_bank[2].u_refcount_bank.g_slot[0].u_gate.u_cell/ENA",gating,124.92,35.41,-39.34,-31.83
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[11].key[28]$_DFF_P_/D",register,127.25,19.72,-35.71,-31.78
"u_axi_master.u_aw_buffer.out_data[30]$_DFF_P_/D",register,82.49,9.54,-39.19,-31.64
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[5].key[19]$_DFF_P_/D",register,90.55,15.38,-40.25,-31.54
"g_bank[2].u_refcount_bank.g_slot[4].u_gate.u_cell/ENA",gating,129.3,35.83,-35.36,-31.45
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[10].key[28]$_DFF_P_/D",register,102.46,20.76,-35.9,-31.25
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[3].key[19]$_DFF_P_/D",register,119.8,16.43,-39.57,-31.02
"u_axi_master.g_pair[0].pair_slot[79]$_DFF_P_/D",register,159.14,96.04,-29.85,-30.73
"g_bank[2].u_refcount_bank.g_slot[7].u_gate.u_cell/ENA",gating,135.39,42.74,-29.63,-30.48
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[1].key[19]$_DFF_P_/D",register,97.01,15.22,-43.95,-30.32
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[5].key[21]$_DFF_P_/D",register,90.65,12.36,-40.81,-30.32
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[2].key[19]$_DFF_P_/D",register,128.07,18.05,-43.23,-30.06
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[4].key[21]$_DFF_P_/D",register,109.96,13.05,-41.07,-29.98
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell/ENA",gating,154.23,58.27,-28.42,-29.84
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[1].key[21]$_DFF_P_/D",register,97.35,10.72,-42.78,-29.74
"u_axi_master.u_aw_buffer.out_data[31]$_DFF_P_/D",register,84.4,10.54,-40.74,-29.64
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[6].key[33]$_DFF_P_/D",register,108.62,21.22,-36.12,-29.54
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[8].key[19]$_DFF_P_/D",register,106.67,17.69,-39.12,-29.53
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[3].key[21]$_DFF_P_/D",register,116.89,12.43,-40.53,-29.4
"u_axi_master.u_aw_buffer.out_data[32]$_DFF_P_/D",register,81.73,8.12,-40.59,-29.02
"g_bank[4].u_refcount_bank.g_slot[1].u_gate.u_cell/ENA",gating,150.65,13.43,-44.82,-28.84
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[5].key[8]$_DFF_P_/D",register,110.67,25.31,-31.72,-28.61
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[6].key[19]$_DFF_P_/D",register,105.37,19.74,-36.09,-28.33
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[8].key[33]$_DFF_P_/D",register,107.61,21.42,-36.72,-28.18
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[10].key[17]$_DFF_P_/D",register,99.61,20.25,-36.41,-27.95
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[2].key[9]$_DFF_P_/D",register,130.15,34.23,-28.05,-27.73
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[1].key[8]$_DFF_P_/D",register,99.84,24.96,-31.77,-27.66
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[2].key[8]$_DFF_P_/D",register,132.98,26.92,-29.09,-27.38
"g_bank[2].u_refcount_bank.g_slot[6].u_gate.u_cell/ENA",gating,142.32,47.38,-23.29,-27.36
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[2].key[21]$_DFF_P_/D",register,127.52,13.96,-38.71,-27.27
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[13].u_gate.u_cell/ENA",gating,133.17,61.01,-28.14,-27.03
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[3].key[8]$_DFF_P_/D",register,121.37,25.37,-29.25,-26.82
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[6].key[21]$_DFF_P_/D",register,104.19,15.93,-35.92,-26.81
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[1].key[31]$_DFF_P_/D",register,98.4,26.7,-32.66,-26.6
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[7].key[21]$_DFF_P_/D",register,95.69,16.8,-36.89,-26.6
"g_bank[2].u_refcount_bank.candidate_update[33]$_DFF_P_/D",register,130.78,49.66,-17.57,-26.57
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[9].u_gate.u_cell/ENA",gating,91.87,1.72,-44.15,-26.49
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[4].key[8]$_DFF_P_/D",register,117.04,26.8,-27.66,-26.46
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[7].key[19]$_DFF_P_/D",register,94.65,22.1,-36.24,-25.66
"u_axi_master.u_aw_buffer.out_data[35]$_DFF_P_/D",register,82.07,9.86,-40.66,-25.47
"g_bank[2].u_refcount_bank.g_slot[3].u_gate.u_cell/ENA",gating,143.68,51.47,-22.26,-25.41
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[3].key[9]$_DFF_P_/D",register,121.29,34.16,-27.88,-25.37
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[8].key[21]$_DFF_P_/D",register,107.42,16.94,-36.84,-25.34
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[5].key[9]$_DFF_P_/D",register,94.56,35.3,-21.68,-25.25
"u_axi_master.u_aw_buffer.out_data[41]$_DFF_P_/D",register,92.34,19.99,-30.36,-25.24
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[9].key[19]$_DFF_P_/D",register,99.42,21.66,-33.02,-25.21
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[1].key[9]$_DFF_P_/D",register,98.0,33.93,-28.42,-25.18
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[7].key[33]$_DFF_P_/D",register,98.1,26.05,-35.05,-25.03
"u_axi_master.g_pair[1].g_two.u_pair_gate.u_cell/ENA",gating,219.71,3.3,-27.47,-24.92
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[2].key[23]$_DFF_P_/D",register,127.82,21.86,-40.25,-24.59
"g_bank[3].u_refcount_bank.fill_stage_key[29]$_DFF_P_/D",register,213.16,13.7,-41.17,-24.44
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[8].key[9]$_DFF_P_/D",register,106.76,35.91,-26.34,-24.38
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[10].key[33]$_DFF_P_/D",register,102.89,26.22,-33.08,-24.29
"g_bank[4].u_refcount_bank.fill_stage_key[28]$_DFF_P_/D",register,150.78,55.56,-8.91,-24.2
"u_axi_master.u_aw_buffer.out_data[33]$_DFF_P_/D",register,75.7,3.41,-42.29,-24.2
"g_bank[4].u_refcount_bank.maint_address[0]$_DFF_P_/D",register,175.33,27.15,-15.44,-23.7
"g_bank[3].u_refcount_bank.fill_stage_key[25]$_DFF_P_/D",register,210.62,12.69,-42.76,-23.35
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[1].key[7]$_DFF_P_/D",register,99.3,33.64,-25.99,-23.23
"g_bank[4].u_refcount_bank.fill_stage_key[22]$_DFF_P_/D",register,154.27,58.89,-15.69,-23.21
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[5].key[23]$_DFF_P_/D",register,91.32,21.6,-38.98,-23.11
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[9].key[33]$_DFF_P_/D",register,102.15,27.5,-34.18,-23.08
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[10].u_gate.u_cell/ENA",gating,135.18,11.63,-39.04,-22.97
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[3].key[23]$_DFF_P_/D",register,119.48,22.59,-37.75,-22.74
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[5].key[7]$_DFF_P_/D",register,110.09,34.73,-24.61,-22.53
"g_bank[4].u_refcount_bank.g_slot[3].u_gate.u_cell/ENA",gating,160.27,16.29,-41.74,-22.42
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[5].key[27]$_DFF_P_/D",register,89.02,16.82,-35.17,-22.37
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[1].key[27]$_DFF_P_/D",register,99.11,15.53,-35.21,-22.27
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[4].key[9]$_DFF_P_/D",register,114.95,37.53,-20.7,-22.23
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[3].key[12]$_DFF_P_/D",register,120.0,33.23,-29.73,-22.21
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[11].key[17]$_DFF_P_/D",register,124.62,24.87,-29.21,-22.18
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[1].key[23]$_DFF_P_/D",register,97.24,20.45,-37.63,-22.15
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[4].key[23]$_DFF_P_/D",register,110.3,23.08,-35.0,-22.06
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[4].key[27]$_DFF_P_/D",register,146.34,17.02,-33.37,-21.97
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[10].key[19]$_DFF_P_/D",register,100.05,22.96,-31.94,-21.97
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[8].key[16]$_DFF_P_/D",register,151.93,26.37,-25.82,-21.91
"g_bank[4].u_refcount_bank.fill_stage_key[21]$_DFF_P_/D",register,152.35,57.29,-7.65,-21.76
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[1].key[12]$_DFF_P_/D",register,98.12,34.03,-30.84,-21.65
"g_bank[4].u_refcount_bank.candidate_update[27]$_DFF_P_/D",register,110.36,10.3,-45.74,-21.6
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[5].key[26]$_DFF_P_/D",register,89.33,38.52,-18.98,-21.4
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[3].key[27]$_DFF_P_/D",register,119.79,16.78,-33.63,-21.38
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[5].key[11]$_DFF_P_/D",register,110.45,22.99,-29.86,-21.22
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[5].key[31]$_DFF_P_/D",register,90.49,30.06,-29.88,-21.2
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[3].key[13]$_DFF_P_/D",register,120.96,32.12,-23.94,-21.14
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[5].key[12]$_DFF_P_/D",register,110.44,35.58,-27.42,-21.03
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[2].key[27]$_DFF_P_/D",register,128.54,18.64,-32.02,-20.98
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[9].key[21]$_DFF_P_/D",register,100.52,22.06,-30.99,-20.92
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[5].key[13]$_DFF_P_/D",register,110.44,33.83,-22.44,-20.92
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[2].key[13]$_DFF_P_/D",register,133.87,34.12,-22.78,-20.87
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[7].key[7]$_DFF_P_/D",register,123.61,38.11,-24.66,-20.86
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[2].key[12]$_DFF_P_/D",register,134.29,35.32,-28.16,-20.77
"g_bank[4].u_refcount_bank.fill_stage_key[24]$_DFF_P_/D",register,150.74,56.31,-17.71,-20.72
"g_bank[4].u_refcount_bank.fill_stage_key[25]$_DFF_P_/D",register,157.3,63.98,-11.31,-20.7
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[8].key[8]$_DFF_P_/D",register,115.45,32.44,-27.5,-20.68
"g_bank[4].u_refcount_bank.fill_stage_key[26]$_DFF_P_/D",register,154.03,60.7,-1.41,-20.65
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[4].key[7]$_DFF_P_/D",register,118.37,36.29,-22.51,-20.54
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[3].key[7]$_DFF_P_/D",register,124.81,34.93,-24.9,-20.53
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[6].key[8]$_DFF_P_/D",register,112.92,33.56,-25.12,-20.49
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[4].key[31]$_DFF_P_/D",register,114.1,31.44,-27.58,-20.48
"g_bank[4].u_refcount_bank.candidate_update[21]$_DFF_P_/D",register,112.21,13.74,-42.82,-20.35
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[1].key[26]$_DFF_P_/D",register,95.07,38.69,-19.96,-20.08
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[11].key[33]$_DFF_P_/D",register,127.0,28.13,-29.72,-20.08
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[4].key[12]$_DFF_P_/D",register,117.02,35.67,-24.54,-20.04
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[3].key[26]$_DFF_P_/D",register,119.4,40.27,-19.98,-20.02
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[7].key[9]$_DFF_P_/D",register,105.63,39.35,-21.04,-20.02
"g_bank[4].u_refcount_bank.candidate_update[30]$_DFF_P_/D",register,112.84,11.61,-43.63,-19.98
"u_axi_master.u_aw_buffer.out_data[39]$_DFF_P_/D",register,90.57,16.64,-30.36,-19.89
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[1].key[13]$_DFF_P_/D",register,95.21,33.23,-21.53,-19.88
"u_axi_master.u_aw_buffer.out_data[29]$_DFF_P_/D",register,92.21,17.51,-31.71,-19.74
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[10].key[21]$_DFF_P_/D",register,99.95,22.35,-31.85,-19.74
"g_bank[4].u_refcount_bank.candidate_update[24]$_DFF_P_/D",register,111.02,14.04,-44.45,-19.68
"u_axi_master.u_aw_buffer.out_data[36]$_DFF_P_/D",register,85.96,13.33,-33.41,-19.63
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[2].key[7]$_DFF_P_/D",register,131.8,37.82,-20.54,-19.62
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[1].key[11]$_DFF_P_/D",register,99.32,22.01,-30.21,-19.61
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[3].key[31]$_DFF_P_/D",register,121.4,30.34,-27.75,-19.48
"g_bank[0].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell/ENA",gating,127.16,32.9,-24.99,-19.38
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[5].u_gate.u_cell/ENA",gating,79.33,1.38,-40.16,-19.36
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[8].key[23]$_DFF_P_/D",register,107.44,25.7,-33.6,-19.35
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[9].key[9]$_DFF_P_/D",register,104.72,41.16,-17.91,-19.28
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[6].key[23]$_DFF_P_/D",register,104.72,25.44,-34.47,-19.25
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[3].key[22]$_DFF_P_/D",register,119.42,27.77,-26.65,-19.16
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[3].key[11]$_DFF_P_/D",register,126.68,23.76,-30.07,-18.97
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[2].key[31]$_DFF_P_/D",register,130.09,32.68,-28.34,-18.72
"g_bank[4].u_refcount_bank.candidate_update[28]$_DFF_P_/D",register,115.97,16.64,-38.94,-18.58
"g_bank[4].u_refcount_bank.candidate_update[26]$_DFF_P_/D",register,117.31,16.29,-42.76,-18.47
"g_bank[3].u_refcount_bank.fill_stage_key[30]$_DFF_P_/D",register,218.5,17.85,-35.28,-18.44
"u_axi_master.u_aw_buffer.out_data[44]$_DFF_P_/D",register,112.85,15.78,-15.18,-18.22
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[4].key[11]$_DFF_P_/D",register,118.43,25.48,-27.68,-18.21
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[3].u_gate.u_cell/ENA",gating,113.69,9.14,-42.92,-18.16
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[4].key[26]$_DFF_P_/D",register,156.87,41.89,-16.57,-18.01
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[6].key[27]$_DFF_P_/D",register,107.62,19.7,-31.0,-17.98
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[7].key[8]$_DFF_P_/D",register,123.75,35.26,-20.18,-17.97
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[4].key[13]$_DFF_P_/D",register,117.23,36.43,-16.97,-17.95
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[12].u_gate.u_cell/ENA",gating,137.01,61.04,-11.24,-17.88
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell/ENA",gating,141.7,64.06,-13.04,-17.21
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[11].u_gate.u_cell/ENA",gating,112.09,26.6,-24.58,-16.93
"g_bank[1].u_refcount_bank.u_inflight_table.g_entry[12].u_gate.u_cell/ENA",gating,158.12,14.75,-35.66,-16.87
"g_bank[4].u_refcount_bank.g_slot[0].u_gate.u_cell/ENA",gating,211.42,19.47,-35.65,-16.78
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[13].u_gate.u_cell/ENA",gating,164.87,77.09,-12.29,-16.37
"g_bank[4].u_refcount_bank.g_slot[7].u_gate.u_cell/ENA",gating,170.72,21.64,-36.95,-14.13
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[5].u_gate.u_cell/ENA",gating,147.23,76.61,-0.15,-12.25
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[3].u_gate.u_cell/ENA",gating,126.65,89.84,13.17,-12.21
"g_bank[4].u_refcount_bank.g_slot[4].u_gate.u_cell/ENA",gating,173.87,23.06,-35.12,-11.45
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[10].u_gate.u_cell/ENA",gating,169.75,81.4,-0.45,-9.51
"g_bank[0].u_refcount_bank.u_inflight_table.g_entry[7].u_gate.u_cell/ENA",gating,148.86,29.09,-31.66,-8.3
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell/ENA",gating,147.52,97.6,17.4,-6.12
"g_bank[1].u_refcount_bank.u_inflight_table.g_entry[13].u_gate.u_cell/ENA",gating,140.27,25.32,-26.82,-5.91
"g_bank[0].u_refcount_bank.u_inflight_table.g_entry[10].u_gate.u_cell/ENA",gating,145.3,17.64,-22.75,-5.62
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[4].u_gate.u_cell/ENA",gating,136.92,21.67,-26.33,-4.89
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[9].u_gate.u_cell/ENA",gating,100.58,77.17,4.03,-4.73
"g_bank[4].u_refcount_bank.g_slot[5].u_gate.u_cell/ENA",gating,182.47,31.46,-23.51,-4.28
"g_bank[4].u_refcount_bank.g_slot[6].u_gate.u_cell/ENA",gating,183.42,33.98,-25.94,-3.76
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[0].u_gate.u_cell/ENA",gating,146.32,90.33,6.83,-3.7
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[7].u_gate.u_cell/ENA",gating,97.02,21.47,-16.29,-3.64
"g_bank[3].u_refcount_bank.g_slot[4].u_gate.u_cell/ENA",gating,122.33,83.95,2.02,-3.63
"g_bank[0].u_refcount_bank.u_inflight_table.g_entry[1].u_gate.u_cell/ENA",gating,133.86,11.93,-26.06,-3.33
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell/ENA",gating,129.94,9.54,-33.22,-3.18
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[6].u_gate.u_cell/ENA",gating,155.61,29.52,-20.46,-1.43
"g_bank[0].u_refcount_bank.u_inflight_table.g_entry[5].u_gate.u_cell/ENA",gating,157.62,1.12,-28.98,-1.16
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[7].u_gate.u_cell/ENA",gating,111.66,97.22,21.99,-0.37
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[7].u_gate.u_cell/ENA",gating,132.35,21.77,-26.27,-0.3
"g_bank[0].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell/ENA",gating,131.64,3.5,-27.15,0.35
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[2].u_gate.u_cell/ENA",gating,79.16,32.93,-16.09,1.05
"g_bank[3].u_refcount_bank.g_slot[0].u_gate.u_cell/ENA",gating,121.4,82.09,2.26,2.29
"g_bank[0].u_refcount_bank.u_inflight_table.g_entry[11].u_gate.u_cell/ENA",gating,159.58,22.0,-19.96,2.37
"g_bank[1].u_refcount_bank.u_inflight_table.g_entry[6].u_gate.u_cell/ENA",gating,148.93,37.76,-11.83,2.48
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[1].u_gate.u_cell/ENA",gating,115.5,33.46,-12.76,2.56
"g_bank[3].u_refcount_bank.g_slot[1].u_gate.u_cell/ENA",gating,135.91,85.15,1.89,2.56
"g_bank[0].u_refcount_bank.g_slot[4].u_gate.u_cell/ENA",gating,142.47,1.3,-29.94,2.91
"g_bank[1].u_refcount_bank.u_inflight_table.g_entry[10].u_gate.u_cell/ENA",gating,149.28,33.48,-21.43,3.03
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell/ENA",gating,95.57,24.92,-19.82,3.67
"g_bank[1].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell/ENA",gating,169.52,29.54,-18.76,3.94
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[13].u_gate.u_cell/ENA",gating,104.9,28.37,-17.1,4.13
"g_bank[0].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell/ENA",gating,117.59,10.64,-12.7,4.89
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell/ENA",gating,100.74,21.06,-16.79,6.02
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[4].u_gate.u_cell/ENA",gating,130.7,34.17,-17.37,6.14
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[12].u_gate.u_cell/ENA",gating,130.77,10.36,-22.73,6.9
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[9].u_gate.u_cell/ENA",gating,149.84,39.6,-7.0,8.05
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[1].u_gate.u_cell/ENA",gating,128.83,35.49,-5.68,8.29
"g_bank[0].u_refcount_bank.g_slot[7].u_gate.u_cell/ENA",gating,138.94,17.76,-16.73,10.07
"g_bank[1].u_refcount_bank.u_inflight_table.g_entry[7].u_gate.u_cell/ENA",gating,144.95,56.23,-2.66,10.37
"u_commit_unit.u_bounds_gate.u_cell/ENA",gating,141.39,-2.9,-12.32,10.77
"g_bank[1].u_refcount_bank.g_slot[5].u_gate.u_cell/ENA",gating,170.23,52.7,1.58,11.63
"u_axi_master.u_r_buffer.u_out_gate.u_cell/ENA",gating,275.23,11.25,3.07,12.42
"g_bank[0].u_refcount_bank.u_inflight_table.g_entry[8].u_gate.u_cell/ENA",gating,144.42,11.07,-15.95,12.51
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[6].u_gate.u_cell/ENA",gating,119.64,33.85,-13.12,13.51
"g_bank[3].u_refcount_bank.u_inflight_table.g_entry[4].u_gate.u_cell/ENA",gating,141.3,110.24,31.95,14.19
"g_bank[4].u_refcount_bank.u_inflight_table.g_entry[5].u_gate.u_cell/ENA",gating,128.14,39.42,-1.07,14.5
"g_bank[3].u_refcount_bank.g_slot[5].u_gate.u_cell/ENA",gating,142.67,88.97,7.75,15.24
"g_bank[2].u_refcount_bank.u_inflight_table.g_entry[0].u_gate.u_cell/ENA",gating,214.8,95.06,18.11,16.08
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[14].u_gate.u_cell/ENA",gating,125.73,35.31,-10.33,16.29
"g_bank[1].u_refcount_bank.u_inflight_table.g_entry[11].u_gate.u_cell/ENA",gating,166.9,70.07,20.3,16.5
"g_bank[5].u_refcount_bank.u_inflight_table.g_entry[15].u_gate.u_cell/ENA",gating,115.0,31.94,-6.67,16.63
