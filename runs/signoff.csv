name,figure,value
wla_simd,bench_id_lanes,16
wla_simd,bench_launch_latency_cycles,9
wla_simd,bench_single_wave_cycles,13.07
wla_simd,bench_wave_cycles,6
wla_simd,cell_area_um2,2339.94
wla_simd,core_area_um2,17880.9
wla_simd,die_area_um2,18498.4
wla_simd,excepted_endpoints,0
wla_simd,exceptions,1
wla_simd,hold_slack_ns,0.005417
wla_simd,period_ns,1.111
wla_simd,power_mw,41.8957
wla_simd,setup_slack_ns,0.087369
wla_simd,synth_cells,14593
wla_simd,timed_endpoints,13698
wla_simd,wave_issue_lane_cycles,96
wla_simd,wire_length_um,166294
wla_simd_eco,bench_id_lanes,16
wla_simd_eco,bench_launch_latency_cycles,9
wla_simd_eco,bench_single_wave_cycles,12.92
wla_simd_eco,bench_wave_cycles,6
wla_simd_eco,cell_area_um2,2348.68
wla_simd_eco,core_area_um2,17880.9
wla_simd_eco,die_area_um2,18498.4
wla_simd_eco,excepted_endpoints,0
wla_simd_eco,exceptions,1
wla_simd_eco,hold_slack_ns,0.004187
wla_simd_eco,period_ns,1.111
wla_simd_eco,power_mw,40.5674
wla_simd_eco,setup_slack_ns,0.084805
wla_simd_eco,synth_cells,14789
wla_simd_eco,timed_endpoints,13710
wla_simd_eco,wave_issue_lane_cycles,96
wla_simd_eco,wire_length_um,168739
wla_top,bench_id_lanes,16
wla_top,bench_launch_latency_cycles,9
wla_top,bench_single_wave_cycles,13.07
wla_top,bench_wave_cycles,6
wla_top,cell_area_um2,3696.58
wla_top,core_area_um2,122328
wla_top,die_area_um2,124285
wla_top,excepted_endpoints,1308
wla_top,exceptions,8
wla_top,hold_slack_ns,0.003399
wla_top,max_delays_ns,5.111
wla_top,period_ns,1.111
wla_top,power_mw,187.572
wla_top,setup_slack_ns,0.052432
wla_top,synth_cells,23108
wla_top,timed_endpoints,18408
wla_top,wave_issue_lane_cycles,96
wla_top,wire_length_um,303397
wla_top_eco,bench_id_lanes,16
wla_top_eco,bench_launch_latency_cycles,9
wla_top_eco,bench_single_wave_cycles,12.92
wla_top_eco,bench_wave_cycles,6
wla_top_eco,cell_area_um2,3706.57
wla_top_eco,core_area_um2,122328
wla_top_eco,die_area_um2,124285
wla_top_eco,excepted_endpoints,1328
wla_top_eco,exceptions,8
wla_top_eco,hold_slack_ns,0.003526
wla_top_eco,max_delays_ns,5.111
wla_top_eco,period_ns,1.111
wla_top_eco,power_mw,181.805
wla_top_eco,setup_slack_ns,0.04333
wla_top_eco,synth_cells,23261
wla_top_eco,timed_endpoints,18468
wla_top_eco,wave_issue_lane_cycles,96
wla_top_eco,wire_length_um,308063
