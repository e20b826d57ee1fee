name,figure,value
gandak_trg,bench_busy16_event_cycles,1509
gandak_trg,bench_busy16_trk_ready_longest_low,1477
gandak_trg,bench_busy16_trk_ready_low_pct,97.9
gandak_trg,bench_busy8_event_cycles,1293
gandak_trg,bench_busy8_trk_ready_longest_low,1283
gandak_trg,bench_busy8_trk_ready_low_pct,97.5
gandak_trg,bench_event_cycles,1082
gandak_trg,bench_match_units,3
gandak_trg,cell_area_um2,1.33488e+06
gandak_trg,core_area_um2,4.46524e+06
gandak_trg,die_area_um2,4.5459e+06
gandak_trg,event_overhead_cycles,58
gandak_trg,excepted_endpoints,72
gandak_trg,exceptions,9
gandak_trg,hold_slack_ns,0.029872
gandak_trg,max_delays_ns,38
gandak_trg,period_ns,8.421
gandak_trg,power_mw,45.8888
gandak_trg,setup_slack_ns,0.6531
gandak_trg,synth_cells,34850
gandak_trg,timed_endpoints,55682
gandak_trg,wire_length_um,4.61792e+06
gandak_trg_eco,bench_busy16_event_cycles,1509
gandak_trg_eco,bench_busy16_trk_ready_longest_low,1477
gandak_trg_eco,bench_busy16_trk_ready_low_pct,97.9
gandak_trg_eco,bench_busy8_event_cycles,1293
gandak_trg_eco,bench_busy8_trk_ready_longest_low,1283
gandak_trg_eco,bench_busy8_trk_ready_low_pct,97.5
gandak_trg_eco,bench_event_cycles,1082
gandak_trg_eco,bench_match_units,3
gandak_trg_eco,cell_area_um2,1.34994e+06
gandak_trg_eco,core_area_um2,4.46524e+06
gandak_trg_eco,die_area_um2,4.5459e+06
gandak_trg_eco,event_overhead_cycles,58
gandak_trg_eco,excepted_endpoints,72
gandak_trg_eco,exceptions,9
gandak_trg_eco,hold_slack_ns,0.014174
gandak_trg_eco,max_delays_ns,38
gandak_trg_eco,period_ns,8.421
gandak_trg_eco,power_mw,45.8627
gandak_trg_eco,setup_slack_ns,0.839325
gandak_trg_eco,synth_cells,34850
gandak_trg_eco,timed_endpoints,55682
gandak_trg_eco,wire_length_um,4.90558e+06
gandak_trg_mask,bench_busy16_event_cycles,997
gandak_trg_mask,bench_busy16_trk_ready_longest_low,965
gandak_trg_mask,bench_busy16_trk_ready_low_pct,96.8
gandak_trg_mask,bench_busy8_event_cycles,781
gandak_trg_mask,bench_busy8_trk_ready_longest_low,771
gandak_trg_mask,bench_busy8_trk_ready_low_pct,95.9
gandak_trg_mask,bench_event_cycles,570
gandak_trg_mask,bench_match_units,4
gandak_trg_mask,cell_area_um2,1.42825e+06
gandak_trg_mask,core_area_um2,4.46524e+06
gandak_trg_mask,die_area_um2,4.5459e+06
gandak_trg_mask,event_overhead_cycles,58
gandak_trg_mask,excepted_endpoints,72
gandak_trg_mask,exceptions,9
gandak_trg_mask,hold_slack_ns,0.036653
gandak_trg_mask,max_delays_ns,38
gandak_trg_mask,period_ns,8.421
gandak_trg_mask,power_mw,41.7219
gandak_trg_mask,setup_slack_ns,0.558909
gandak_trg_mask,synth_cells,49774
gandak_trg_mask,timed_endpoints,56128
gandak_trg_mask,wire_length_um,5.36608e+06
gandak_trg_mu4,bench_busy16_event_cycles,997
gandak_trg_mu4,bench_busy16_trk_ready_longest_low,965
gandak_trg_mu4,bench_busy16_trk_ready_low_pct,96.8
gandak_trg_mu4,bench_busy8_event_cycles,781
gandak_trg_mu4,bench_busy8_trk_ready_longest_low,771
gandak_trg_mu4,bench_busy8_trk_ready_low_pct,95.9
gandak_trg_mu4,bench_event_cycles,570
gandak_trg_mu4,bench_match_units,4
gandak_trg_mu4,cell_area_um2,1.41415e+06
gandak_trg_mu4,core_area_um2,4.46524e+06
gandak_trg_mu4,die_area_um2,4.5459e+06
gandak_trg_mu4,event_overhead_cycles,58
gandak_trg_mu4,excepted_endpoints,72
gandak_trg_mu4,exceptions,9
gandak_trg_mu4,hold_slack_ns,0.036101
gandak_trg_mu4,max_delays_ns,38
gandak_trg_mu4,period_ns,8.421
gandak_trg_mu4,power_mw,41.6257
gandak_trg_mu4,setup_slack_ns,0.594909
gandak_trg_mu4,synth_cells,49270
gandak_trg_mu4,timed_endpoints,55720
gandak_trg_mu4,wire_length_um,5.21319e+06
