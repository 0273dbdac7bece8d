level,unit,cells,flops,area_um2
src_slice,u_control.u_pipe_gate,1,0,0.3
src_slice,u_store.g_pass[0].u_gate,1,0,0.3
src_slice,u_store.g_pass[1].u_gate,1,0,0.3
src_slice,u_store.g_pass[2].u_gate,1,0,0.3
src_slice,u_store.g_pass[3].u_gate,1,0,0.3
src_slice,u_capture.g_track[0].u_deskew,1,0,229.3
src_slice,u_capture.g_track[1].u_deskew,1,0,229.3
src_slice,u_capture.g_track[2].u_deskew,1,0,229.3
src_slice,u_capture.g_track[3].u_deskew,1,0,229.3
src_slice,src_slice,1,0,0.0
src_slice,u_capture,1166,144,131.5
src_slice,u_combine,8874,1406,1166.4
src_slice,u_control,174,46,25.3
src_slice,u_counters,2313,320,281.7
src_slice,u_detect,1501,200,195.2
src_slice,u_input,141,68,23.5
src_slice,u_locate,219,80,37.0
src_slice,u_output,135,66,22.6
src_slice,u_readout,510,16,48.4
src_slice,u_store,677,271,104.2
src_slice,u_weights,963,204,123.1
src_slice,u_store.g_pass[0].u_ram,1,0,688.0
src_slice,u_store.g_pass[1].u_ram,1,0,688.0
src_slice,u_store.g_pass[2].u_ram,1,0,688.0
src_slice,u_store.g_pass[3].u_ram,1,0,688.0
src_slice,total,16687,2821,5829.3
