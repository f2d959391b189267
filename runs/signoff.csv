name,figure,value
pdcr_slice,bench_cycles,10001
pdcr_slice,bench_symbols_per_cycle,4
pdcr_slice,bench_workload_end_ns,7030.3
pdcr_slice,bench_workload_start_ns,5353.8
pdcr_slice,cell_area_um2,2650.63
pdcr_slice,core_area_um2,6454.27
pdcr_slice,die_area_um2,7175.34
pdcr_slice,excepted_endpoints,0
pdcr_slice,exceptions,4
pdcr_slice,hold_slack_ns,0.011842
pdcr_slice,period_ns,0.8888
pdcr_slice,power_mw,9.64068
pdcr_slice,setup_slack_ns,0.02983
pdcr_slice,synth_cells,16646
pdcr_slice,timed_endpoints,10506
pdcr_slice,wire_length_um,82644.1
pdcr_slice_b,bench_cycles,9224
pdcr_slice_b,bench_symbols_per_cycle,4
pdcr_slice_b,bench_workload_end_ns,6241.8
pdcr_slice_b,bench_workload_start_ns,4654
pdcr_slice_b,cell_area_um2,2650.53
pdcr_slice_b,core_area_um2,6454.27
pdcr_slice_b,die_area_um2,7175.34
pdcr_slice_b,excepted_endpoints,0
pdcr_slice_b,exceptions,4
pdcr_slice_b,hold_slack_ns,0.011845
pdcr_slice_b,period_ns,0.8888
pdcr_slice_b,power_mw,8.51696
pdcr_slice_b,setup_slack_ns,0.02983
pdcr_slice_b,synth_cells,16648
pdcr_slice_b,timed_endpoints,10510
pdcr_slice_b,wire_length_um,83414.2
pdcr_slice_d,bench_cycles,9224
pdcr_slice_d,bench_symbols_per_cycle,4
pdcr_slice_d,bench_workload_end_ns,6241.8
pdcr_slice_d,bench_workload_start_ns,4654
pdcr_slice_d,cell_area_um2,2546.18
pdcr_slice_d,core_area_um2,6454.27
pdcr_slice_d,die_area_um2,7175.34
pdcr_slice_d,excepted_endpoints,0
pdcr_slice_d,exceptions,4
pdcr_slice_d,hold_slack_ns,0.012661
pdcr_slice_d,logic_power_mw,3.06859
pdcr_slice_d,period_ns,0.8888
pdcr_slice_d,power_mw,8.08344
pdcr_slice_d,setup_slack_ns,0.022354
pdcr_slice_d,synth_cells,15544
pdcr_slice_d,timed_endpoints,9906
pdcr_slice_d,wire_length_um,79522.5
pdcr_slice_e,bench_cycles,9224
pdcr_slice_e,bench_symbols_per_cycle,4
pdcr_slice_e,bench_workload_end_ns,6241.8
pdcr_slice_e,bench_workload_start_ns,4654
pdcr_slice_e,cell_area_um2,2546.18
pdcr_slice_e,core_area_um2,6454.27
pdcr_slice_e,die_area_um2,7175.34
pdcr_slice_e,excepted_endpoints,0
pdcr_slice_e,exceptions,4
pdcr_slice_e,hold_slack_ns,0.012661
pdcr_slice_e,logic_power_mw,3.0682
pdcr_slice_e,period_ns,0.8888
pdcr_slice_e,power_mw,8.08303
pdcr_slice_e,setup_slack_ns,0.022354
pdcr_slice_e,synth_cells,15544
pdcr_slice_e,timed_endpoints,9906
pdcr_slice_e,wire_length_um,79522.5
pdcr_slice_eco2,bench_cycles,10001
pdcr_slice_eco2,bench_symbols_per_cycle,4
pdcr_slice_eco2,bench_workload_end_ns,7030.3
pdcr_slice_eco2,bench_workload_start_ns,5353.8
pdcr_slice_eco2,cell_area_um2,2650.53
pdcr_slice_eco2,core_area_um2,6454.27
pdcr_slice_eco2,die_area_um2,7175.34
pdcr_slice_eco2,excepted_endpoints,0
pdcr_slice_eco2,exceptions,4
pdcr_slice_eco2,hold_slack_ns,0.011845
pdcr_slice_eco2,period_ns,0.8888
pdcr_slice_eco2,power_mw,9.64468
pdcr_slice_eco2,setup_slack_ns,0.02983
pdcr_slice_eco2,synth_cells,16648
pdcr_slice_eco2,timed_endpoints,10510
pdcr_slice_eco2,wire_length_um,83414.2
pdcr_top,bench_cycles,10001
pdcr_top,bench_symbols_per_cycle,4
pdcr_top,bench_workload_end_ns,7030.3
pdcr_top,bench_workload_start_ns,5353.8
pdcr_top,cell_area_um2,6413.57
pdcr_top,core_area_um2,52326.4
pdcr_top,die_area_um2,54427.6
pdcr_top,excepted_endpoints,212
pdcr_top,exceptions,10
pdcr_top,hold_slack_ns,0.012403
pdcr_top,max_delays_ns,10.8888
pdcr_top,period_ns,0.8888
pdcr_top,power_mw,54.2551
pdcr_top,setup_slack_ns,0.023345
pdcr_top,synth_cells,40732
pdcr_top,throughput_gbd,4.50045
pdcr_top,timed_endpoints,22023
pdcr_top,wire_length_um,370669
pdcr_top_b,bench_cycles,9224
pdcr_top_b,bench_symbols_per_cycle,4
pdcr_top_b,bench_workload_end_ns,6241.8
pdcr_top_b,bench_workload_start_ns,4654
pdcr_top_b,cell_area_um2,6416.56
pdcr_top_b,core_area_um2,52326.4
pdcr_top_b,die_area_um2,54427.6
pdcr_top_b,excepted_endpoints,212
pdcr_top_b,exceptions,10
pdcr_top_b,hold_slack_ns,0.012403
pdcr_top_b,max_delays_ns,10.8888
pdcr_top_b,period_ns,0.8888
pdcr_top_b,power_mw,47.7184
pdcr_top_b,setup_slack_ns,0.023398
pdcr_top_b,synth_cells,40762
pdcr_top_b,throughput_gbd,4.50045
pdcr_top_b,timed_endpoints,22037
pdcr_top_b,wire_length_um,371660
pdcr_top_c,bench_cycles,9224
pdcr_top_c,bench_symbols_per_cycle,4
pdcr_top_c,bench_workload_end_ns,6241.8
pdcr_top_c,bench_workload_start_ns,4654
pdcr_top_c,cell_area_um2,6416.56
pdcr_top_c,core_area_um2,52326.4
pdcr_top_c,die_area_um2,54427.6
pdcr_top_c,excepted_endpoints,212
pdcr_top_c,exceptions,10
pdcr_top_c,hold_slack_ns,0.012403
pdcr_top_c,max_delays_ns,10.8888
pdcr_top_c,period_ns,0.8888
pdcr_top_c,power_mw,47.7188
pdcr_top_c,setup_slack_ns,0.023568
pdcr_top_c,synth_cells,40770
pdcr_top_c,throughput_gbd,4.50045
pdcr_top_c,timed_endpoints,22037
pdcr_top_c,wire_length_um,372128
pdcr_top_d,bench_cycles,9224
pdcr_top_d,bench_symbols_per_cycle,4
pdcr_top_d,bench_workload_end_ns,6241.8
pdcr_top_d,bench_workload_start_ns,4654
pdcr_top_d,cell_area_um2,6204.49
pdcr_top_d,core_area_um2,52326.4
pdcr_top_d,die_area_um2,54427.6
pdcr_top_d,excepted_endpoints,212
pdcr_top_d,exceptions,10
pdcr_top_d,hold_slack_ns,0.01107
pdcr_top_d,logic_power_mw,6.20183
pdcr_top_d,max_delays_ns,10.8888
pdcr_top_d,period_ns,0.8888
pdcr_top_d,power_mw,44.5356
pdcr_top_d,setup_slack_ns,0.028842
pdcr_top_d,synth_cells,38562
pdcr_top_d,throughput_gbd,4.50045
pdcr_top_d,timed_endpoints,22085
pdcr_top_d,wire_length_um,378952
pdcr_top_e,bench_cycles,9224
pdcr_top_e,bench_symbols_per_cycle,4
pdcr_top_e,bench_workload_end_ns,6241.8
pdcr_top_e,bench_workload_start_ns,4654
pdcr_top_e,cell_area_um2,6245.81
pdcr_top_e,core_area_um2,52326.4
pdcr_top_e,die_area_um2,54427.6
pdcr_top_e,excepted_endpoints,222
pdcr_top_e,exceptions,10
pdcr_top_e,hold_slack_ns,0.01214
pdcr_top_e,logic_power_mw,6.29756
pdcr_top_e,max_delays_ns,10.8888
pdcr_top_e,period_ns,0.8888
pdcr_top_e,power_mw,44.6297
pdcr_top_e,setup_slack_ns,0.035264
pdcr_top_e,synth_cells,39223
pdcr_top_e,throughput_gbd,4.50045
pdcr_top_e,timed_endpoints,22102
pdcr_top_e,wire_length_um,377181
pdcr_top_eco1,bench_cycles,9224
pdcr_top_eco1,bench_symbols_per_cycle,4
pdcr_top_eco1,bench_workload_end_ns,6241.8
pdcr_top_eco1,bench_workload_start_ns,4654
pdcr_top_eco1,cell_area_um2,6414.76
pdcr_top_eco1,core_area_um2,52326.4
pdcr_top_eco1,die_area_um2,54427.6
pdcr_top_eco1,excepted_endpoints,212
pdcr_top_eco1,exceptions,10
pdcr_top_eco1,hold_slack_ns,0.012403
pdcr_top_eco1,max_delays_ns,10.8888
pdcr_top_eco1,period_ns,0.8888
pdcr_top_eco1,power_mw,52.2125
pdcr_top_eco1,setup_slack_ns,0.023384
pdcr_top_eco1,synth_cells,40745
pdcr_top_eco1,throughput_gbd,4.50045
pdcr_top_eco1,timed_endpoints,22025
pdcr_top_eco1,wire_length_um,370888
pdcr_top_eco2,bench_cycles,10001
pdcr_top_eco2,bench_symbols_per_cycle,4
pdcr_top_eco2,bench_workload_end_ns,7030.3
pdcr_top_eco2,bench_workload_start_ns,5353.8
pdcr_top_eco2,cell_area_um2,6415.62
pdcr_top_eco2,core_area_um2,52326.4
pdcr_top_eco2,die_area_um2,54427.6
pdcr_top_eco2,excepted_endpoints,212
pdcr_top_eco2,exceptions,10
pdcr_top_eco2,hold_slack_ns,0.012403
pdcr_top_eco2,max_delays_ns,10.8888
pdcr_top_eco2,period_ns,0.8888
pdcr_top_eco2,power_mw,49.7611
pdcr_top_eco2,setup_slack_ns,0.023336
pdcr_top_eco2,synth_cells,40752
pdcr_top_eco2,throughput_gbd,4.50045
pdcr_top_eco2,timed_endpoints,22035
pdcr_top_eco2,wire_length_um,371452
