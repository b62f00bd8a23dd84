name,figure,value
ren,bench_half_uops_per_cycle,8
ren,bench_rename_latency_cycles,4
ren,bench_workload_end_ns,3663.8
ren,bench_workload_start_ns,135.8
ren,cell_area_um2,8119.03
ren,core_area_um2,15968
ren,die_area_um2,17108.8
ren,excepted_endpoints,440
ren,exceptions,14
ren,hold_slack_ns,0.011113
ren,max_delays_ns,1.176
ren,period_ns,1.176
ren,power_mw,62.2088
ren,setup_slack_ns,0.04299
ren,synth_cells,50843
ren,timed_endpoints,32134
ren,wire_length_um,735221
ren_1000,bench_half_uops_per_cycle,8
ren_1000,bench_rename_latency_cycles,4
ren_1000,bench_workload_end_ns,3119.5
ren_1000,bench_workload_start_ns,119.5
ren_1000,cell_area_um2,8279.79
ren_1000,core_area_um2,15968
ren_1000,die_area_um2,17108.8
ren_1000,excepted_endpoints,444
ren_1000,exceptions,14
ren_1000,hold_slack_ns,0.015155
ren_1000,max_delays_ns,1
ren_1000,period_ns,1
ren_1000,power_mw,72.8365
ren_1000,setup_slack_ns,0.023657
ren_1000,synth_cells,51178
ren_1000,timed_endpoints,32278
ren_1000,wire_length_um,746410
ren_1000_a1,a1_nets_rerouted,95
ren_1000_a1,bench_half_uops_per_cycle,8
ren_1000_a1,bench_rename_latency_cycles,4
ren_1000_a1,bench_workload_end_ns,3119.5
ren_1000_a1,bench_workload_start_ns,119.5
ren_1000_a1,cell_area_um2,8279.79
ren_1000_a1,core_area_um2,15968
ren_1000_a1,die_area_um2,17108.8
ren_1000_a1,excepted_endpoints,444
ren_1000_a1,exceptions,14
ren_1000_a1,hold_slack_ns,0.015155
ren_1000_a1,max_delays_ns,1
ren_1000_a1,period_ns,1
ren_1000_a1,power_mw,72.8024
ren_1000_a1,setup_slack_ns,0.023749
ren_1000_a1,synth_cells,51225
ren_1000_a1,timed_endpoints,32280
ren_1000_a1,wire_length_um,747092
ren_b0,bench_half_uops_per_cycle,8
ren_b0,bench_rename_latency_cycles,4
ren_b0,bench_workload_end_ns,3663.8
ren_b0,bench_workload_start_ns,135.8
ren_b0,cell_area_um2,8146.65
ren_b0,core_area_um2,15968
ren_b0,die_area_um2,17108.8
ren_b0,eco_cells,313
ren_b0,excepted_endpoints,440
ren_b0,exceptions,14
ren_b0,hold_slack_ns,0.009214
ren_b0,max_delays_ns,1.176
ren_b0,period_ns,1.176
ren_b0,power_mw,62.4871
ren_b0,setup_slack_ns,0.031703
ren_b0,synth_cells,50685
ren_b0,timed_endpoints,32132
ren_b0,wire_length_um,744321
ren_c0,bench_half_uops_per_cycle,8
ren_c0,bench_rename_latency_cycles,4
ren_c0,bench_workload_end_ns,3663.8
ren_c0,bench_workload_start_ns,135.8
ren_c0,cell_area_um2,8119.69
ren_c0,core_area_um2,15968
ren_c0,die_area_um2,17108.8
ren_c0,excepted_endpoints,444
ren_c0,exceptions,14
ren_c0,hold_slack_ns,0.013694
ren_c0,max_delays_ns,1.176
ren_c0,period_ns,1.176
ren_c0,power_mw,62.4164
ren_c0,setup_slack_ns,0.055714
ren_c0,synth_cells,49950
ren_c0,timed_endpoints,32416
ren_c0,wire_length_um,720108
ren_compact,bench_half_uops_per_cycle,8
ren_compact,bench_rename_latency_cycles,4
ren_compact,bench_workload_end_ns,3663.8
ren_compact,bench_workload_start_ns,135.8
ren_compact,cell_area_um2,7989.53
ren_compact,core_area_um2,13355
ren_compact,die_area_um2,14399.4
ren_compact,excepted_endpoints,440
ren_compact,exceptions,14
ren_compact,hold_slack_ns,0.008525
ren_compact,max_delays_ns,1.176
ren_compact,period_ns,1.176
ren_compact,power_mw,61.9486
ren_compact,setup_slack_ns,0.045915
ren_compact,synth_cells,50843
ren_compact,timed_endpoints,32134
ren_compact,wire_length_um,676605
