level,unit,cells,flops,area_um2
src_top,u_output.g_bank[0].g_entry[0].u_gate,1,0,0.3
src_top,u_output.g_bank[0].g_entry[1].u_gate,1,0,0.3
src_top,u_output.g_bank[0].g_entry[2].u_gate,1,0,0.3
src_top,u_output.g_bank[0].g_entry[3].u_gate,1,0,0.3
src_top,u_output.g_bank[0].g_entry[4].u_gate,1,0,0.3
src_top,u_output.g_bank[0].g_entry[5].u_gate,1,0,0.3
src_top,u_output.g_bank[1].g_entry[0].u_gate,1,0,0.3
src_top,u_output.g_bank[1].g_entry[1].u_gate,1,0,0.3
src_top,u_output.g_bank[1].g_entry[2].u_gate,1,0,0.3
src_top,u_output.g_bank[1].g_entry[3].u_gate,1,0,0.3
src_top,u_output.g_bank[1].g_entry[4].u_gate,1,0,0.3
src_top,u_output.g_bank[1].g_entry[5].u_gate,1,0,0.3
src_top,u_output.g_bank[2].g_entry[0].u_gate,1,0,0.3
src_top,u_output.g_bank[2].g_entry[1].u_gate,1,0,0.3
src_top,u_output.g_bank[2].g_entry[2].u_gate,1,0,0.3
src_top,u_output.g_bank[2].g_entry[3].u_gate,1,0,0.3
src_top,u_output.g_bank[2].g_entry[4].u_gate,1,0,0.3
src_top,u_output.g_bank[2].g_entry[5].u_gate,1,0,0.3
src_top,u_output.g_bank[3].g_entry[0].u_gate,1,0,0.3
src_top,u_output.g_bank[3].g_entry[1].u_gate,1,0,0.3
src_top,u_output.g_bank[3].g_entry[2].u_gate,1,0,0.3
src_top,u_output.g_bank[3].g_entry[3].u_gate,1,0,0.3
src_top,u_output.g_bank[3].g_entry[4].u_gate,1,0,0.3
src_top,u_output.g_bank[3].g_entry[5].u_gate,1,0,0.3
src_top,u_output.g_bank[4].g_entry[0].u_gate,1,0,0.3
src_top,u_output.g_bank[4].g_entry[1].u_gate,1,0,0.3
src_top,u_output.g_bank[4].g_entry[2].u_gate,1,0,0.3
src_top,u_output.g_bank[4].g_entry[3].u_gate,1,0,0.3
src_top,u_output.g_bank[4].g_entry[4].u_gate,1,0,0.3
src_top,u_output.g_bank[4].g_entry[5].u_gate,1,0,0.3
src_top,u_output.g_bank[5].g_entry[0].u_gate,1,0,0.3
src_top,u_output.g_bank[5].g_entry[1].u_gate,1,0,0.3
src_top,u_output.g_bank[5].g_entry[2].u_gate,1,0,0.3
src_top,u_output.g_bank[5].g_entry[3].u_gate,1,0,0.3
src_top,u_output.g_bank[5].g_entry[4].u_gate,1,0,0.3
src_top,u_output.g_bank[5].g_entry[5].u_gate,1,0,0.3
src_top,u_output.g_bank[6].g_entry[0].u_gate,1,0,0.3
src_top,u_output.g_bank[6].g_entry[1].u_gate,1,0,0.3
src_top,u_output.g_bank[6].g_entry[2].u_gate,1,0,0.3
src_top,u_output.g_bank[6].g_entry[3].u_gate,1,0,0.3
src_top,u_output.g_bank[6].g_entry[4].u_gate,1,0,0.3
src_top,u_output.g_bank[6].g_entry[5].u_gate,1,0,0.3
src_top,u_output.g_bank[7].g_entry[0].u_gate,1,0,0.3
src_top,u_output.g_bank[7].g_entry[1].u_gate,1,0,0.3
src_top,u_output.g_bank[7].g_entry[2].u_gate,1,0,0.3
src_top,u_output.g_bank[7].g_entry[3].u_gate,1,0,0.3
src_top,u_output.g_bank[7].g_entry[4].u_gate,1,0,0.3
src_top,u_output.g_bank[7].g_entry[5].u_gate,1,0,0.3
src_top,u_register_access.u_req_sync,4,2,0.7
src_top,u_register_access.u_seen_sync,4,2,0.7
src_top,u_register_port.u_ack_sync,4,2,0.7
src_top,u_reset.u_access_sync,4,2,0.7
src_top,u_reset.u_core_sync,4,2,0.7
src_top,u_reset.u_port_sync,4,2,0.7
src_top,src_top,14,0,0.6
src_top,u_feedback,88,20,11.5
src_top,u_input,2524,1112,404.8
src_top,u_output,9118,3637,1621.5
src_top,u_output.u_ready_select,1138,0,110.8
src_top,u_register_access,491,80,59.8
src_top,u_register_port,136,32,17.7
src_top,u_registers,972,128,113.5
src_top,u_reset,6,0,0.5
src_top,u_sequencer,651,123,82.1
src_top,u_station0,194,97,35.4
src_top,u_station1,194,97,35.4
src_top,u_station2,194,97,35.4
src_top,u_station3,194,97,35.4
src_top,u_station4,194,97,35.4
src_top,u_station5,194,97,35.4
src_top,u_station6,194,97,35.4
src_top,u_station7,194,97,35.4
src_top,u_weight,490,52,55.7
src_top,total,17252,5972,2778.3
