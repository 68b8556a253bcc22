name,figure,value
jlte_tile,bench_iteration_cycles,25
jlte_tile,bench_virus_end_ns,6165
jlte_tile,bench_virus_start_ns,3395
jlte_tile,cell_area_um2,4453.04
jlte_tile,core_area_um2,7219.72
jlte_tile,die_area_um2,7621.9
jlte_tile,excepted_endpoints,0
jlte_tile,exceptions,3
jlte_tile,hold_slack_ns,0.008709
jlte_tile,period_ns,0.943
jlte_tile,power_mw,2.66957
jlte_tile,setup_slack_ns,0.050887
jlte_tile,synth_cells,19373
jlte_tile,timed_endpoints,39491
jlte_tile,wire_length_um,133553
