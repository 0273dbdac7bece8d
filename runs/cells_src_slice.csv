level,unit,cells,flops,area_um2
src_slice,u_control.u_pipe_gate,1,0,0.3
src_slice,u_store.g_pass[0].u_gate,1,0,0.3
src_slice,u_store.g_pass[1].u_gate,1,0,0.3
src_slice,u_store.g_pass[2].u_gate,1,0,0.3
src_slice,u_store.g_pass[3].u_gate,1,0,0.3
src_slice,u_store.g_pass[4].u_gate,1,0,0.3
src_slice,u_capture.g_track[0].u_deskew,1,0,229.3
src_slice,u_capture.g_track[1].u_deskew,1,0,229.3
src_slice,u_capture.g_track[2].u_deskew,1,0,229.3
src_slice,u_capture.g_track[3].u_deskew,1,0,229.3
src_slice,src_slice,1,0,0.0
src_slice,u_capture,1124,145,127.2
src_slice,u_combine,11444,1630,1466.0
src_slice,u_control,180,48,26.1
src_slice,u_counters,2868,400,348.4
src_slice,u_detect,1653,200,214.4
src_slice,u_input,141,68,23.5
src_slice,u_locate,219,80,37.0
src_slice,u_output,135,66,22.6
src_slice,u_readout,577,16,56.3
src_slice,u_store,828,335,127.9
src_slice,u_weights,1195,252,153.1
src_slice,u_store.g_pass[0].u_ram,1,0,688.0
src_slice,u_store.g_pass[1].u_ram,1,0,688.0
src_slice,u_store.g_pass[2].u_ram,1,0,688.0
src_slice,u_store.g_pass[3].u_ram,1,0,688.0
src_slice,u_store.g_pass[4].u_ram,1,0,688.0
src_slice,total,20380,3240,6961.2
