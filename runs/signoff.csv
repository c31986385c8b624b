name,figure,value
demap_slice,bench_cycles,1679
demap_slice,bench_idle_after_loss_from_ns,2187.43
demap_slice,bench_idle_after_loss_to_ns,2654.38
demap_slice,bench_idle_from_ns,131.784
demap_slice,bench_idle_to_ns,598.728
demap_slice,bench_lost_words,0
demap_slice,bench_symbols_per_cycle,128
demap_slice,bench_workload_from_ns,776.568
demap_slice,bench_workload_to_ns,1476.07
demap_slice,cell_area_um2,3539.12
demap_slice,core_area_um2,9128.19
demap_slice,die_area_um2,9335.98
demap_slice,excepted_endpoints,0
demap_slice,exceptions,2
demap_slice,hold_slack_ns,0.006719
demap_slice,period_ns,0.912
demap_slice,power_mw,40.824
demap_slice,setup_slack_ns,0.03064
demap_slice,synth_cells,23135
demap_slice,timed_endpoints,15932
demap_slice,wire_length_um,147895
demap_slice_eco,bench_cycles,1679
demap_slice_eco,bench_idle_after_loss_from_ns,2187.43
demap_slice_eco,bench_idle_after_loss_to_ns,2654.38
demap_slice_eco,bench_idle_from_ns,131.784
demap_slice_eco,bench_idle_to_ns,598.728
demap_slice_eco,bench_lost_words,0
demap_slice_eco,bench_symbols_per_cycle,128
demap_slice_eco,bench_workload_from_ns,776.568
demap_slice_eco,bench_workload_to_ns,1476.07
demap_slice_eco,cell_area_um2,3539.35
demap_slice_eco,core_area_um2,9128.19
demap_slice_eco,die_area_um2,9335.98
demap_slice_eco,excepted_endpoints,0
demap_slice_eco,exceptions,2
demap_slice_eco,hold_slack_ns,0.006719
demap_slice_eco,period_ns,0.912
demap_slice_eco,power_mw,40.8252
demap_slice_eco,setup_slack_ns,0.030677
demap_slice_eco,synth_cells,23320
demap_slice_eco,timed_endpoints,15924
demap_slice_eco,wire_length_um,148059
demap_top,bench_cycles,1679
demap_top,bench_idle_after_loss_from_ns,2187.43
demap_top,bench_idle_after_loss_to_ns,2654.38
demap_top,bench_idle_from_ns,131.784
demap_top,bench_idle_to_ns,598.728
demap_top,bench_lost_words,0
demap_top,bench_symbols_per_cycle,128
demap_top,bench_workload_from_ns,776.568
demap_top,bench_workload_to_ns,1476.07
demap_top,cell_area_um2,5322.57
demap_top,core_area_um2,135483
demap_top,die_area_um2,136301
demap_top,excepted_endpoints,0
demap_top,exceptions,2
demap_top,hold_slack_ns,0.008444
demap_top,period_ns,0.912
demap_top,power_mw,362.474
demap_top,setup_slack_ns,0.004115
demap_top,synth_cells,18255
demap_top,timed_endpoints,37222
demap_top,wire_length_um,1.08152e+06
demap_top_eco,bench_cycles,1679
demap_top_eco,bench_idle_after_loss_from_ns,2187.43
demap_top_eco,bench_idle_after_loss_to_ns,2654.38
demap_top_eco,bench_idle_from_ns,131.784
demap_top_eco,bench_idle_to_ns,598.728
demap_top_eco,bench_lost_words,0
demap_top_eco,bench_symbols_per_cycle,128
demap_top_eco,bench_workload_from_ns,776.568
demap_top_eco,bench_workload_to_ns,1476.07
demap_top_eco,cell_area_um2,5322.57
demap_top_eco,core_area_um2,135483
demap_top_eco,die_area_um2,136301
demap_top_eco,excepted_endpoints,0
demap_top_eco,exceptions,2
demap_top_eco,hold_slack_ns,0.008444
demap_top_eco,period_ns,0.912
demap_top_eco,power_mw,362.484
demap_top_eco,setup_slack_ns,0.004115
demap_top_eco,synth_cells,18255
demap_top_eco,timed_endpoints,37206
demap_top_eco,wire_length_um,1.08152e+06
demap_top_metal,bench_cycles,1679
demap_top_metal,bench_idle_after_loss_from_ns,2187.43
demap_top_metal,bench_idle_after_loss_to_ns,2654.38
demap_top_metal,bench_idle_from_ns,131.784
demap_top_metal,bench_idle_to_ns,598.728
demap_top_metal,bench_lost_words,0
demap_top_metal,bench_symbols_per_cycle,128
demap_top_metal,bench_workload_from_ns,776.568
demap_top_metal,bench_workload_to_ns,1476.07
demap_top_metal,cell_area_um2,5322.57
demap_top_metal,core_area_um2,135483
demap_top_metal,die_area_um2,136301
demap_top_metal,excepted_endpoints,0
demap_top_metal,exceptions,2
demap_top_metal,hold_slack_ns,0.008327
demap_top_metal,period_ns,0.912
demap_top_metal,power_mw,362.874
demap_top_metal,setup_slack_ns,0.003963
demap_top_metal,synth_cells,18250
demap_top_metal,timed_endpoints,37312
demap_top_metal,wire_length_um,1.08173e+06
