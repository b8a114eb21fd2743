name,figure,value
ldpc_decoder,bench_frame_cycles,216
ldpc_decoder,cell_area_um2,7041.62
ldpc_decoder,core_area_um2,221839
ldpc_decoder,die_area_um2,224499
ldpc_decoder,excepted_endpoints,950
ldpc_decoder,exceptions,15
ldpc_decoder,hold_slack_ns,0.013674
ldpc_decoder,max_delays_ns,1
ldpc_decoder,payload_gbps,53.3333
ldpc_decoder,period_ns,1
ldpc_decoder,power_mw,343.762
ldpc_decoder,setup_slack_ns,0.035217
ldpc_decoder,synth_cells,18176
ldpc_decoder,timed_endpoints,37869
ldpc_decoder,wire_length_um,853065
ldpc_decoder-1v2,bench_frame_cycles,216
ldpc_decoder-1v2,cell_area_um2,7157.35
ldpc_decoder-1v2,core_area_um2,221839
ldpc_decoder-1v2,die_area_um2,224499
ldpc_decoder-1v2,excepted_endpoints,954
ldpc_decoder-1v2,exceptions,15
ldpc_decoder-1v2,hold_slack_ns,0.011812
ldpc_decoder-1v2,max_delays_ns,1
ldpc_decoder-1v2,payload_gbps,53.3333
ldpc_decoder-1v2,period_ns,1
ldpc_decoder-1v2,power_mw,344.014
ldpc_decoder-1v2,setup_slack_ns,0.032449
ldpc_decoder-1v2,synth_cells,18124
ldpc_decoder-1v2,timed_endpoints,37887
ldpc_decoder-1v2,wire_length_um,870055
ldpc_decoder-1v3,bench_frame_cycles,216
ldpc_decoder-1v3,cell_area_um2,7157.35
ldpc_decoder-1v3,core_area_um2,221839
ldpc_decoder-1v3,die_area_um2,224499
ldpc_decoder-1v3,excepted_endpoints,954
ldpc_decoder-1v3,exceptions,15
ldpc_decoder-1v3,hold_slack_ns,0.011806
ldpc_decoder-1v3,max_delays_ns,1
ldpc_decoder-1v3,payload_gbps,53.3333
ldpc_decoder-1v3,period_ns,1
ldpc_decoder-1v3,power_mw,344.014
ldpc_decoder-1v3,setup_slack_ns,0.032449
ldpc_decoder-1v3,synth_cells,18143
ldpc_decoder-1v3,timed_endpoints,37891
ldpc_decoder-1v3,wire_length_um,870475
ldpc_decoder-1v4,bench_frame_cycles,216
ldpc_decoder-1v4,cell_area_um2,7331.12
ldpc_decoder-1v4,core_area_um2,221839
ldpc_decoder-1v4,die_area_um2,224499
ldpc_decoder-1v4,excepted_endpoints,942
ldpc_decoder-1v4,exceptions,15
ldpc_decoder-1v4,hold_slack_ns,0.013689
ldpc_decoder-1v4,max_delays_ns,1
ldpc_decoder-1v4,payload_gbps,53.3333
ldpc_decoder-1v4,period_ns,1
ldpc_decoder-1v4,power_mw,344.738
ldpc_decoder-1v4,setup_slack_ns,0.054343
ldpc_decoder-1v4,synth_cells,18151
ldpc_decoder-1v4,timed_endpoints,37889
ldpc_decoder-1v4,wire_length_um,880694
ldpc_decoder-eco1,bench_frame_cycles,216
ldpc_decoder-eco1,cell_area_um2,7064.24
ldpc_decoder-eco1,core_area_um2,221839
ldpc_decoder-eco1,die_area_um2,224499
ldpc_decoder-eco1,excepted_endpoints,954
ldpc_decoder-eco1,exceptions,15
ldpc_decoder-eco1,hold_slack_ns,0.012224
ldpc_decoder-eco1,max_delays_ns,1
ldpc_decoder-eco1,payload_gbps,53.3333
ldpc_decoder-eco1,period_ns,1
ldpc_decoder-eco1,power_mw,343.77
ldpc_decoder-eco1,setup_slack_ns,0.032086
ldpc_decoder-eco1,synth_cells,18124
ldpc_decoder-eco1,timed_endpoints,37887
ldpc_decoder-eco1,wire_length_um,869138
ldpc_slice,bench_frame_cycles,216
ldpc_slice,cell_area_um2,7412.69
ldpc_slice,core_area_um2,37935.3
ldpc_slice,die_area_um2,38781.4
ldpc_slice,excepted_endpoints,1536
ldpc_slice,exceptions,3
ldpc_slice,hold_slack_ns,0.014127
ldpc_slice,max_delays_ns,0.55
ldpc_slice,period_ns,1
ldpc_slice,power_mw,66.2494
ldpc_slice,setup_slack_ns,0.029386
ldpc_slice,synth_cells,29365
ldpc_slice,timed_endpoints,30914
ldpc_slice,wire_length_um,777336
ldpc_slice-1v2,bench_frame_cycles,216
ldpc_slice-1v2,cell_area_um2,7451.04
ldpc_slice-1v2,core_area_um2,37935.3
ldpc_slice-1v2,die_area_um2,38781.4
ldpc_slice-1v2,excepted_endpoints,1536
ldpc_slice-1v2,exceptions,3
ldpc_slice-1v2,hold_slack_ns,0.014127
ldpc_slice-1v2,max_delays_ns,0.55
ldpc_slice-1v2,period_ns,1
ldpc_slice-1v2,power_mw,66.2829
ldpc_slice-1v2,setup_slack_ns,0.024442
ldpc_slice-1v2,synth_cells,29365
ldpc_slice-1v2,timed_endpoints,30914
ldpc_slice-1v2,wire_length_um,777522
