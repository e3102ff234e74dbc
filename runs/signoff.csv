name,figure,value
sienna_part,bench_burst_per_kcycle,250
sienna_part,bench_cmd_per_kcycle,1000
sienna_part,bench_drain_per_kcycle,1000
sienna_part,bench_lost_records,0
sienna_part,cell_area_um2,7214.88
sienna_part,core_area_um2,19138.3
sienna_part,die_area_um2,19746
sienna_part,excepted_endpoints,604
sienna_part,exceptions,18
sienna_part,hold_slack_ns,0.005465
sienna_part,max_delays_ns,1.6
sienna_part,period_ns,1
sienna_part,power_mw,45.7128
sienna_part,setup_slack_ns,0.013212
sienna_part,synth_cells,47750
sienna_part,timed_endpoints,35030
sienna_part,wire_length_um,380693
sienna_top,bench_burst_per_kcycle,250
sienna_top,bench_cmd_per_kcycle,1000
sienna_top,bench_drain_per_kcycle,1000
sienna_top,bench_lost_records,0
sienna_top,cell_area_um2,4296.8
sienna_top,core_area_um2,118591
sienna_top,die_area_um2,118591
sienna_top,excepted_endpoints,1082
sienna_top,exceptions,19
sienna_top,hold_slack_ns,0.00053
sienna_top,max_delays_ns,1
sienna_top,period_ns,1
sienna_top,power_mw,248.056
sienna_top,setup_slack_ns,0.016627
sienna_top,synth_cells,19691
sienna_top,timed_endpoints,21123
sienna_top,wire_length_um,351584
