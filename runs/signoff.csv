name,figure,value
ldpc_slice,bench_frame_cycles,216
ldpc_slice,cell_area_um2,7483.37
ldpc_slice,core_area_um2,37935.3
ldpc_slice,die_area_um2,38781.4
ldpc_slice,excepted_endpoints,3694
ldpc_slice,exceptions,7
ldpc_slice,hold_slack_ns,0.011504
ldpc_slice,max_delays_ns,1.6
ldpc_slice,period_ns,1
ldpc_slice,power_mw,66.1667
ldpc_slice,setup_slack_ns,-0.37718
ldpc_slice,synth_cells,29368
ldpc_slice,timed_endpoints,30914
ldpc_slice,wire_length_um,777310
