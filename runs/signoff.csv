name,figure,value
rfe_slice,bench_alternating_run_beats_per_cycle,0.9719
rfe_slice,bench_ingress_beats_per_cycle,1
rfe_slice,bench_ingress_lost_cycles,5
rfe_slice,bench_ingress_run_beats_per_cycle,0.9994
rfe_slice,bench_short_send_beats_per_cycle,0.3794
rfe_slice,bench_short_send_notifications_per_cycle,0.5639
rfe_slice,bench_short_write_beats_per_cycle,0.3514
rfe_slice,cell_area_um2,17050.3
rfe_slice,core_area_um2,50948.4
rfe_slice,die_area_um2,51937.5
rfe_slice,excepted_endpoints,0
rfe_slice,exceptions,3
rfe_slice,hold_slack_ns,-0.003057
rfe_slice,period_ns,0.941
rfe_slice,power_mw,69.3811
rfe_slice,setup_slack_ns,-0.055294
rfe_slice,synth_cells,101699
rfe_slice,timed_endpoints,101395
rfe_slice,wire_length_um,825375
