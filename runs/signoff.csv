name,figure,value
ldpc_slice,bench_frame_cycles,216
ldpc_slice,cell_area_um2,6980.15
ldpc_slice,core_area_um2,37935.3
ldpc_slice,die_area_um2,38781.4
ldpc_slice,excepted_endpoints,1536
ldpc_slice,exceptions,3
ldpc_slice,hold_slack_ns,0.013135
ldpc_slice,max_delays_ns,0.55
ldpc_slice,period_ns,1
ldpc_slice,power_mw,64.6976
ldpc_slice,setup_slack_ns,0.001018
ldpc_slice,synth_cells,29365
ldpc_slice,timed_endpoints,30914
ldpc_slice,wire_length_um,788232
