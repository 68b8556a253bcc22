name,figure,value
jlte_tile,bench_iteration_cycles,25
jlte_tile,bench_virus_end_ns,6250
jlte_tile,bench_virus_start_ns,3480
jlte_tile,cell_area_um2,4449.52
jlte_tile,core_area_um2,7219.72
jlte_tile,die_area_um2,7621.9
jlte_tile,excepted_endpoints,0
jlte_tile,exceptions,3
jlte_tile,hold_slack_ns,0.008727
jlte_tile,period_ns,0.943
jlte_tile,power_mw,2.66988
jlte_tile,setup_slack_ns,0.051016
jlte_tile,synth_cells,19373
jlte_tile,timed_endpoints,39491
jlte_tile,wire_length_um,134095
jlte_tile_1200,bench_iteration_cycles,25
jlte_tile_1200,bench_virus_end_ns,5508
jlte_tile_1200,bench_virus_start_ns,3075
jlte_tile_1200,cell_area_um2,4466.63
jlte_tile_1200,core_area_um2,7219.72
jlte_tile_1200,die_area_um2,7621.9
jlte_tile_1200,excepted_endpoints,0
jlte_tile_1200,exceptions,3
jlte_tile_1200,hold_slack_ns,0.005745
jlte_tile_1200,period_ns,0.833
jlte_tile_1200,power_mw,3.06553
jlte_tile_1200,setup_slack_ns,0.034289
jlte_tile_1200,synth_cells,19408
jlte_tile_1200,timed_endpoints,39496
jlte_tile_1200,wire_length_um,136675
jlte_tile_stop,bench_iteration_cycles,25
jlte_tile_stop,bench_virus_end_ns,6250
jlte_tile_stop,bench_virus_start_ns,3480
jlte_tile_stop,cell_area_um2,4451.04
jlte_tile_stop,core_area_um2,7219.72
jlte_tile_stop,die_area_um2,7621.9
jlte_tile_stop,excepted_endpoints,0
jlte_tile_stop,exceptions,3
jlte_tile_stop,hold_slack_ns,0.009496
jlte_tile_stop,period_ns,0.943
jlte_tile_stop,power_mw,2.6712
jlte_tile_stop,setup_slack_ns,0.035527
jlte_tile_stop,synth_cells,19365
jlte_tile_stop,timed_endpoints,39493
jlte_tile_stop,wire_length_um,134420
jlte_top,bench_iteration_cycles,25
jlte_top,bench_virus_end_ns,6250
jlte_top,bench_virus_start_ns,3480
jlte_top,cell_area_um2,4982.79
jlte_top,core_area_um2,33418.7
jlte_top,die_area_um2,100433
jlte_top,excepted_endpoints,138
jlte_top,exceptions,13
jlte_top,hold_slack_ns,0.003844
jlte_top,max_delays_ns,0.943
jlte_top,period_ns,0.943
jlte_top,power_mw,59.1332
jlte_top,setup_slack_ns,0.025866
jlte_top,synth_cells,20301
jlte_top,timed_endpoints,54220
jlte_top,wire_length_um,394652
jlte_top_1200,bench_iteration_cycles,25
jlte_top_1200,bench_virus_end_ns,5508
jlte_top_1200,bench_virus_start_ns,3075
jlte_top_1200,cell_area_um2,4334.91
jlte_top_1200,core_area_um2,20520.6
jlte_top_1200,die_area_um2,91370.7
jlte_top_1200,excepted_endpoints,138
jlte_top_1200,exceptions,13
jlte_top_1200,hold_slack_ns,0.006867
jlte_top_1200,max_delays_ns,0.833
jlte_top_1200,period_ns,0.833
jlte_top_1200,power_mw,66.2988
jlte_top_1200,setup_slack_ns,0.030759
jlte_top_1200,synth_cells,20551
jlte_top_1200,timed_endpoints,54262
jlte_top_1200,wire_length_um,431104
jlte_top_compact,bench_iteration_cycles,25
jlte_top_compact,bench_virus_end_ns,6250
jlte_top_compact,bench_virus_start_ns,3480
jlte_top_compact,cell_area_um2,4357.09
jlte_top_compact,core_area_um2,20520.6
jlte_top_compact,die_area_um2,91370.7
jlte_top_compact,excepted_endpoints,138
jlte_top_compact,exceptions,13
jlte_top_compact,hold_slack_ns,0.012332
jlte_top_compact,max_delays_ns,0.943
jlte_top_compact,period_ns,0.943
jlte_top_compact,power_mw,58.4907
jlte_top_compact,setup_slack_ns,0.061579
jlte_top_compact,synth_cells,20305
jlte_top_compact,timed_endpoints,54262
jlte_top_compact,wire_length_um,435997
jlte_top_lp,bench_iteration_cycles,25
jlte_top_lp,bench_virus_end_ns,6250
jlte_top_lp,bench_virus_start_ns,3480
jlte_top_lp,cell_area_um2,4213.3
jlte_top_lp,core_area_um2,20520.6
jlte_top_lp,die_area_um2,91370.7
jlte_top_lp,excepted_endpoints,138
jlte_top_lp,exceptions,13
jlte_top_lp,hold_slack_ns,0.00504
jlte_top_lp,max_delays_ns,0.943
jlte_top_lp,own_power_mw,4.87133
jlte_top_lp,period_ns,0.943
jlte_top_lp,power_mw,58.1631
jlte_top_lp,setup_slack_ns,0.049498
jlte_top_lp,synth_cells,20305
jlte_top_lp,timed_endpoints,54262
jlte_top_lp,wire_length_um,429185
jlte_top_stop,bench_iteration_cycles,25
jlte_top_stop,bench_virus_end_ns,6250
jlte_top_stop,bench_virus_start_ns,3480
jlte_top_stop,cell_area_um2,4988.74
jlte_top_stop,core_area_um2,33418.7
jlte_top_stop,die_area_um2,100433
jlte_top_stop,excepted_endpoints,138
jlte_top_stop,exceptions,13
jlte_top_stop,hold_slack_ns,0.003842
jlte_top_stop,max_delays_ns,0.943
jlte_top_stop,period_ns,0.943
jlte_top_stop,power_mw,59.1507
jlte_top_stop,setup_slack_ns,0.025866
jlte_top_stop,synth_cells,20305
jlte_top_stop,timed_endpoints,54238
jlte_top_stop,wire_length_um,396255
