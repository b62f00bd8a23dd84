name,figure,value
ren,bench_half_uops_per_cycle,8
ren,bench_rename_latency_cycles,4
ren,bench_workload_end_ns,3663.8
ren,bench_workload_start_ns,135.8
ren,cell_area_um2,8117.41
ren,core_area_um2,15968
ren,die_area_um2,17108.8
ren,excepted_endpoints,440
ren,exceptions,13
ren,hold_slack_ns,0.011113
ren,max_delays_ns,1.176
ren,period_ns,1.176
ren,power_mw,62.196
ren,setup_slack_ns,0.04299
ren,synth_cells,50497
ren,timed_endpoints,32134
ren,wire_length_um,734999
ren_1000,bench_half_uops_per_cycle,8
ren_1000,bench_rename_latency_cycles,4
ren_1000,bench_workload_end_ns,3119.5
ren_1000,bench_workload_start_ns,119.5
ren_1000,cell_area_um2,8303.16
ren_1000,core_area_um2,15968
ren_1000,die_area_um2,17108.8
ren_1000,excepted_endpoints,440
ren_1000,exceptions,13
ren_1000,hold_slack_ns,0.012575
ren_1000,max_delays_ns,1
ren_1000,period_ns,1
ren_1000,power_mw,72.9274
ren_1000,setup_slack_ns,0.024644
ren_1000,synth_cells,50877
ren_1000,timed_endpoints,32134
ren_1000,wire_length_um,746627
ren_b0,bench_half_uops_per_cycle,8
ren_b0,bench_rename_latency_cycles,4
ren_b0,bench_workload_end_ns,3663.8
ren_b0,bench_workload_start_ns,135.8
ren_b0,cell_area_um2,8144.85
ren_b0,core_area_um2,15968
ren_b0,die_area_um2,17108.8
ren_b0,eco_cells,311
ren_b0,excepted_endpoints,440
ren_b0,exceptions,13
ren_b0,hold_slack_ns,0.009745
ren_b0,max_delays_ns,1.176
ren_b0,period_ns,1.176
ren_b0,power_mw,62.4716
ren_b0,setup_slack_ns,0.027197
ren_b0,synth_cells,50675
ren_b0,timed_endpoints,32132
ren_b0,wire_length_um,744065
