name,figure,value
jlte_tile,bench_iteration_cycles,25
jlte_tile,bench_virus_drain_duty,0.674
jlte_tile,bench_virus_end_ns,5634
jlte_tile,bench_virus_issue_phase_duty,0.998
jlte_tile,bench_virus_iteration_cycles,74.2
jlte_tile,bench_virus_request_duty_0,0.787
jlte_tile,bench_virus_request_duty_1,0.787
jlte_tile,bench_virus_request_duty_2,0.787
jlte_tile,bench_virus_request_duty_3,0.787
jlte_tile,bench_virus_request_duty_4,0.787
jlte_tile,bench_virus_request_duty_5,0.787
jlte_tile,bench_virus_request_duty_6,0.787
jlte_tile,bench_virus_request_duty_7,0.787
jlte_tile,bench_virus_response_duty_0,0.787
jlte_tile,bench_virus_response_duty_1,0.787
jlte_tile,bench_virus_response_duty_2,0.787
jlte_tile,bench_virus_response_duty_3,0.787
jlte_tile,bench_virus_response_duty_4,0.787
jlte_tile,bench_virus_response_duty_5,0.787
jlte_tile,bench_virus_response_duty_6,0.787
jlte_tile,bench_virus_response_duty_7,0.787
jlte_tile,bench_virus_start_ns,4407
jlte_tile,bench_virus_tuple_duty,0.7
jlte_tile,bench_virus_window_cycles,1301
jlte_tile,cell_area_um2,4449.52
jlte_tile,core_area_um2,7219.72
jlte_tile,die_area_um2,7621.9
jlte_tile,excepted_endpoints,0
jlte_tile,exceptions,3
jlte_tile,hold_slack_ns,0.008727
jlte_tile,period_ns,0.943
jlte_tile,power_mw,3.0619
jlte_tile,setup_slack_ns,0.051016
jlte_tile,synth_cells,19373
jlte_tile,timed_endpoints,39491
jlte_tile,wire_length_um,134095
jlte_tile_1200,bench_iteration_cycles,25
jlte_tile_1200,bench_virus_drain_duty,0.645
jlte_tile_1200,bench_virus_end_ns,4978
jlte_tile_1200,bench_virus_issue_phase_duty,0.999
jlte_tile_1200,bench_virus_iteration_cycles,74.133
jlte_tile_1200,bench_virus_request_duty_0,0.792
jlte_tile_1200,bench_virus_request_duty_1,0.792
jlte_tile_1200,bench_virus_request_duty_2,0.792
jlte_tile_1200,bench_virus_request_duty_3,0.792
jlte_tile_1200,bench_virus_request_duty_4,0.792
jlte_tile_1200,bench_virus_request_duty_5,0.792
jlte_tile_1200,bench_virus_request_duty_6,0.792
jlte_tile_1200,bench_virus_request_duty_7,0.792
jlte_tile_1200,bench_virus_response_duty_0,0.792
jlte_tile_1200,bench_virus_response_duty_1,0.792
jlte_tile_1200,bench_virus_response_duty_2,0.792
jlte_tile_1200,bench_virus_response_duty_3,0.792
jlte_tile_1200,bench_virus_response_duty_4,0.792
jlte_tile_1200,bench_virus_response_duty_5,0.792
jlte_tile_1200,bench_virus_response_duty_6,0.792
jlte_tile_1200,bench_virus_response_duty_7,0.792
jlte_tile_1200,bench_virus_start_ns,3900
jlte_tile_1200,bench_virus_tuple_duty,0.705
jlte_tile_1200,bench_virus_window_cycles,1293
jlte_tile_1200,cell_area_um2,4466.63
jlte_tile_1200,core_area_um2,7219.72
jlte_tile_1200,die_area_um2,7621.9
jlte_tile_1200,excepted_endpoints,0
jlte_tile_1200,exceptions,3
jlte_tile_1200,hold_slack_ns,0.005745
jlte_tile_1200,period_ns,0.833
jlte_tile_1200,power_mw,3.55099
jlte_tile_1200,setup_slack_ns,0.034289
jlte_tile_1200,synth_cells,19408
jlte_tile_1200,timed_endpoints,39496
jlte_tile_1200,wire_length_um,136675
jlte_tile_stop,bench_iteration_cycles,25
jlte_tile_stop,bench_virus_drain_duty,0.674
jlte_tile_stop,bench_virus_end_ns,5634
jlte_tile_stop,bench_virus_issue_phase_duty,0.998
jlte_tile_stop,bench_virus_iteration_cycles,74.2
jlte_tile_stop,bench_virus_request_duty_0,0.787
jlte_tile_stop,bench_virus_request_duty_1,0.787
jlte_tile_stop,bench_virus_request_duty_2,0.787
jlte_tile_stop,bench_virus_request_duty_3,0.787
jlte_tile_stop,bench_virus_request_duty_4,0.787
jlte_tile_stop,bench_virus_request_duty_5,0.787
jlte_tile_stop,bench_virus_request_duty_6,0.787
jlte_tile_stop,bench_virus_request_duty_7,0.787
jlte_tile_stop,bench_virus_response_duty_0,0.787
jlte_tile_stop,bench_virus_response_duty_1,0.787
jlte_tile_stop,bench_virus_response_duty_2,0.787
jlte_tile_stop,bench_virus_response_duty_3,0.787
jlte_tile_stop,bench_virus_response_duty_4,0.787
jlte_tile_stop,bench_virus_response_duty_5,0.787
jlte_tile_stop,bench_virus_response_duty_6,0.787
jlte_tile_stop,bench_virus_response_duty_7,0.787
jlte_tile_stop,bench_virus_start_ns,4407
jlte_tile_stop,bench_virus_tuple_duty,0.7
jlte_tile_stop,bench_virus_window_cycles,1301
jlte_tile_stop,cell_area_um2,4451.04
jlte_tile_stop,core_area_um2,7219.72
jlte_tile_stop,die_area_um2,7621.9
jlte_tile_stop,excepted_endpoints,0
jlte_tile_stop,exceptions,3
jlte_tile_stop,hold_slack_ns,0.009496
jlte_tile_stop,period_ns,0.943
jlte_tile_stop,power_mw,3.06341
jlte_tile_stop,setup_slack_ns,0.035527
jlte_tile_stop,synth_cells,19365
jlte_tile_stop,timed_endpoints,39493
jlte_tile_stop,wire_length_um,134420
jlte_top,bench_iteration_cycles,25
jlte_top,bench_virus_drain_duty,0.674
jlte_top,bench_virus_end_ns,5634
jlte_top,bench_virus_issue_phase_duty,0.998
jlte_top,bench_virus_iteration_cycles,74.2
jlte_top,bench_virus_request_duty_0,0.787
jlte_top,bench_virus_request_duty_1,0.787
jlte_top,bench_virus_request_duty_2,0.787
jlte_top,bench_virus_request_duty_3,0.787
jlte_top,bench_virus_request_duty_4,0.787
jlte_top,bench_virus_request_duty_5,0.787
jlte_top,bench_virus_request_duty_6,0.787
jlte_top,bench_virus_request_duty_7,0.787
jlte_top,bench_virus_response_duty_0,0.787
jlte_top,bench_virus_response_duty_1,0.787
jlte_top,bench_virus_response_duty_2,0.787
jlte_top,bench_virus_response_duty_3,0.787
jlte_top,bench_virus_response_duty_4,0.787
jlte_top,bench_virus_response_duty_5,0.787
jlte_top,bench_virus_response_duty_6,0.787
jlte_top,bench_virus_response_duty_7,0.787
jlte_top,bench_virus_start_ns,4407
jlte_top,bench_virus_tuple_duty,0.7
jlte_top,bench_virus_window_cycles,1301
jlte_top,cell_area_um2,5169.73
jlte_top,core_area_um2,33418.7
jlte_top,die_area_um2,100433
jlte_top,excepted_endpoints,162
jlte_top,exceptions,13
jlte_top,hold_slack_ns,0.003915
jlte_top,max_delays_ns,0.943
jlte_top,period_ns,0.943
jlte_top,power_mw,64.8488
jlte_top,setup_slack_ns,0.021507
jlte_top,synth_cells,20289
jlte_top,timed_endpoints,54275
jlte_top,wire_length_um,402835
jlte_top_1200,bench_iteration_cycles,25
jlte_top_1200,bench_virus_drain_duty,0.645
jlte_top_1200,bench_virus_end_ns,4978
jlte_top_1200,bench_virus_issue_phase_duty,0.999
jlte_top_1200,bench_virus_iteration_cycles,74.133
jlte_top_1200,bench_virus_request_duty_0,0.792
jlte_top_1200,bench_virus_request_duty_1,0.792
jlte_top_1200,bench_virus_request_duty_2,0.792
jlte_top_1200,bench_virus_request_duty_3,0.792
jlte_top_1200,bench_virus_request_duty_4,0.792
jlte_top_1200,bench_virus_request_duty_5,0.792
jlte_top_1200,bench_virus_request_duty_6,0.792
jlte_top_1200,bench_virus_request_duty_7,0.792
jlte_top_1200,bench_virus_response_duty_0,0.792
jlte_top_1200,bench_virus_response_duty_1,0.792
jlte_top_1200,bench_virus_response_duty_2,0.792
jlte_top_1200,bench_virus_response_duty_3,0.792
jlte_top_1200,bench_virus_response_duty_4,0.792
jlte_top_1200,bench_virus_response_duty_5,0.792
jlte_top_1200,bench_virus_response_duty_6,0.792
jlte_top_1200,bench_virus_response_duty_7,0.792
jlte_top_1200,bench_virus_start_ns,3900
jlte_top_1200,bench_virus_tuple_duty,0.705
jlte_top_1200,bench_virus_window_cycles,1293
jlte_top_1200,cell_area_um2,4253.51
jlte_top_1200,core_area_um2,20520.6
jlte_top_1200,die_area_um2,91370.7
jlte_top_1200,excepted_endpoints,162
jlte_top_1200,exceptions,13
jlte_top_1200,hold_slack_ns,0.003436
jlte_top_1200,max_delays_ns,0.833
jlte_top_1200,period_ns,0.833
jlte_top_1200,power_mw,73.0213
jlte_top_1200,setup_slack_ns,0.042101
jlte_top_1200,synth_cells,20613
jlte_top_1200,timed_endpoints,54317
jlte_top_1200,wire_length_um,422956
jlte_top_compact,bench_iteration_cycles,25
jlte_top_compact,bench_virus_drain_duty,0.674
jlte_top_compact,bench_virus_end_ns,5634
jlte_top_compact,bench_virus_issue_phase_duty,0.998
jlte_top_compact,bench_virus_iteration_cycles,74.2
jlte_top_compact,bench_virus_request_duty_0,0.787
jlte_top_compact,bench_virus_request_duty_1,0.787
jlte_top_compact,bench_virus_request_duty_2,0.787
jlte_top_compact,bench_virus_request_duty_3,0.787
jlte_top_compact,bench_virus_request_duty_4,0.787
jlte_top_compact,bench_virus_request_duty_5,0.787
jlte_top_compact,bench_virus_request_duty_6,0.787
jlte_top_compact,bench_virus_request_duty_7,0.787
jlte_top_compact,bench_virus_response_duty_0,0.787
jlte_top_compact,bench_virus_response_duty_1,0.787
jlte_top_compact,bench_virus_response_duty_2,0.787
jlte_top_compact,bench_virus_response_duty_3,0.787
jlte_top_compact,bench_virus_response_duty_4,0.787
jlte_top_compact,bench_virus_response_duty_5,0.787
jlte_top_compact,bench_virus_response_duty_6,0.787
jlte_top_compact,bench_virus_response_duty_7,0.787
jlte_top_compact,bench_virus_start_ns,4407
jlte_top_compact,bench_virus_tuple_duty,0.7
jlte_top_compact,bench_virus_window_cycles,1301
jlte_top_compact,cell_area_um2,4371.73
jlte_top_compact,core_area_um2,20520.6
jlte_top_compact,die_area_um2,91370.7
jlte_top_compact,excepted_endpoints,162
jlte_top_compact,exceptions,13
jlte_top_compact,hold_slack_ns,0.007617
jlte_top_compact,max_delays_ns,0.943
jlte_top_compact,period_ns,0.943
jlte_top_compact,power_mw,63.9403
jlte_top_compact,setup_slack_ns,0.081201
jlte_top_compact,synth_cells,20327
jlte_top_compact,timed_endpoints,54317
jlte_top_compact,wire_length_um,423616
jlte_top_lp,bench_iteration_cycles,25
jlte_top_lp,bench_virus_drain_duty,0.674
jlte_top_lp,bench_virus_end_ns,5634
jlte_top_lp,bench_virus_issue_phase_duty,0.998
jlte_top_lp,bench_virus_iteration_cycles,74.2
jlte_top_lp,bench_virus_request_duty_0,0.787
jlte_top_lp,bench_virus_request_duty_1,0.787
jlte_top_lp,bench_virus_request_duty_2,0.787
jlte_top_lp,bench_virus_request_duty_3,0.787
jlte_top_lp,bench_virus_request_duty_4,0.787
jlte_top_lp,bench_virus_request_duty_5,0.787
jlte_top_lp,bench_virus_request_duty_6,0.787
jlte_top_lp,bench_virus_request_duty_7,0.787
jlte_top_lp,bench_virus_response_duty_0,0.787
jlte_top_lp,bench_virus_response_duty_1,0.787
jlte_top_lp,bench_virus_response_duty_2,0.787
jlte_top_lp,bench_virus_response_duty_3,0.787
jlte_top_lp,bench_virus_response_duty_4,0.787
jlte_top_lp,bench_virus_response_duty_5,0.787
jlte_top_lp,bench_virus_response_duty_6,0.787
jlte_top_lp,bench_virus_response_duty_7,0.787
jlte_top_lp,bench_virus_start_ns,4407
jlte_top_lp,bench_virus_tuple_duty,0.7
jlte_top_lp,bench_virus_window_cycles,1301
jlte_top_lp,cell_area_um2,4215.22
jlte_top_lp,core_area_um2,20520.6
jlte_top_lp,die_area_um2,91370.7
jlte_top_lp,excepted_endpoints,162
jlte_top_lp,exceptions,13
jlte_top_lp,hold_slack_ns,0.007273
jlte_top_lp,max_delays_ns,0.943
jlte_top_lp,own_power_mw,7.04254
jlte_top_lp,period_ns,0.943
jlte_top_lp,power_mw,63.4917
jlte_top_lp,setup_slack_ns,0.046845
jlte_top_lp,synth_cells,20327
jlte_top_lp,timed_endpoints,54317
jlte_top_lp,wire_length_um,420171
jlte_top_stop,bench_iteration_cycles,25
jlte_top_stop,bench_virus_drain_duty,0.674
jlte_top_stop,bench_virus_end_ns,5634
jlte_top_stop,bench_virus_issue_phase_duty,0.998
jlte_top_stop,bench_virus_iteration_cycles,74.2
jlte_top_stop,bench_virus_request_duty_0,0.787
jlte_top_stop,bench_virus_request_duty_1,0.787
jlte_top_stop,bench_virus_request_duty_2,0.787
jlte_top_stop,bench_virus_request_duty_3,0.787
jlte_top_stop,bench_virus_request_duty_4,0.787
jlte_top_stop,bench_virus_request_duty_5,0.787
jlte_top_stop,bench_virus_request_duty_6,0.787
jlte_top_stop,bench_virus_request_duty_7,0.787
jlte_top_stop,bench_virus_response_duty_0,0.787
jlte_top_stop,bench_virus_response_duty_1,0.787
jlte_top_stop,bench_virus_response_duty_2,0.787
jlte_top_stop,bench_virus_response_duty_3,0.787
jlte_top_stop,bench_virus_response_duty_4,0.787
jlte_top_stop,bench_virus_response_duty_5,0.787
jlte_top_stop,bench_virus_response_duty_6,0.787
jlte_top_stop,bench_virus_response_duty_7,0.787
jlte_top_stop,bench_virus_start_ns,4407
jlte_top_stop,bench_virus_tuple_duty,0.7
jlte_top_stop,bench_virus_window_cycles,1301
jlte_top_stop,cell_area_um2,5175.45
jlte_top_stop,core_area_um2,33418.7
jlte_top_stop,die_area_um2,100433
jlte_top_stop,excepted_endpoints,162
jlte_top_stop,exceptions,13
jlte_top_stop,hold_slack_ns,0.003866
jlte_top_stop,max_delays_ns,0.943
jlte_top_stop,period_ns,0.943
jlte_top_stop,power_mw,64.8712
jlte_top_stop,setup_slack_ns,0.021457
jlte_top_stop,synth_cells,20327
jlte_top_stop,timed_endpoints,54293
jlte_top_stop,wire_length_um,405011
