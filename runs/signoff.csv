name,figure,value
src_slice,bench_replay_cycles,256
src_slice,cell_area_um2,3102.45
src_slice,core_area_um2,13616.1
src_slice,die_area_um2,14082.6
src_slice,excepted_endpoints,0
src_slice,exceptions,4
src_slice,hold_slack_ns,0.012799
src_slice,period_ns,0.8888
src_slice,power_mw,42.7617
src_slice,setup_slack_ns,0.026834
src_slice,synth_cells,20371
src_slice,timed_endpoints,15024
src_slice,wire_length_um,121185
src_top,bench_replay_cycles,256
src_top,cell_area_um2,4440.43
src_top,core_area_um2,167096
src_top,die_area_um2,169003
src_top,excepted_endpoints,1767
src_top,exceptions,20
src_top,hold_slack_ns,0.012743
src_top,max_delays_ns,23.888
src_top,period_ns,0.8888
src_top,power_mw,353.593
src_top,setup_slack_ns,0.025377
src_top,synth_cells,17236
src_top,timed_endpoints,26974
src_top,wire_length_um,688738
