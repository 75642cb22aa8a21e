name,figure,value
tcam_tile,bench_fence_ahead_repair_cycles,119
tcam_tile,bench_fence_unfence_repair_cycles,145
tcam_tile,bench_latency_cycles,11
tcam_tile,bench_lookup_rate_gps,0.96875
tcam_tile,bench_march_end_ns,15657
tcam_tile,bench_march_start_ns,10550.7
tcam_tile,bench_mbist_cycles,5126
tcam_tile,bench_repair_worst_cycles,145
tcam_tile,bench_unfence_repair_cycles,122
tcam_tile,bench_write_ahead_repair_cycles,119
tcam_tile,bench_write_repair_stale_lookups,0
tcam_tile,cell_area_um2,1565.7
tcam_tile,core_area_um2,23413.7
tcam_tile,die_area_um2,24132.9
tcam_tile,excepted_endpoints,24
tcam_tile,exceptions,11
tcam_tile,hold_slack_ns,0.010818
tcam_tile,period_ns,1
tcam_tile,power_mw,25.6902
tcam_tile,setup_slack_ns,0.04469
tcam_tile,synth_cells,8327
tcam_tile,timed_endpoints,14890
tcam_tile,wire_length_um,213051
tcam_tile_1200,bench_fence_ahead_repair_cycles,119
tcam_tile_1200,bench_fence_unfence_repair_cycles,145
tcam_tile_1200,bench_latency_cycles,11
tcam_tile_1200,bench_lookup_rate_gps,1.16297
tcam_tile_1200,bench_march_end_ns,13358.2
tcam_tile_1200,bench_march_start_ns,9112.86
tcam_tile_1200,bench_mbist_cycles,5126
tcam_tile_1200,bench_repair_worst_cycles,145
tcam_tile_1200,bench_unfence_repair_cycles,122
tcam_tile_1200,bench_write_ahead_repair_cycles,119
tcam_tile_1200,bench_write_repair_stale_lookups,0
tcam_tile_1200,cell_area_um2,1552.99
tcam_tile_1200,core_area_um2,23413.7
tcam_tile_1200,die_area_um2,24132.9
tcam_tile_1200,excepted_endpoints,24
tcam_tile_1200,exceptions,11
tcam_tile_1200,hold_slack_ns,0.016069
tcam_tile_1200,period_ns,0.833
tcam_tile_1200,power_mw,30.0638
tcam_tile_1200,setup_slack_ns,0.043582
tcam_tile_1200,synth_cells,8331
tcam_tile_1200,timed_endpoints,14890
tcam_tile_1200,wire_length_um,209243
tcam_tile_compact,bench_fence_ahead_repair_cycles,119
tcam_tile_compact,bench_fence_unfence_repair_cycles,145
tcam_tile_compact,bench_latency_cycles,11
tcam_tile_compact,bench_lookup_rate_gps,1.16297
tcam_tile_compact,bench_march_end_ns,13358.2
tcam_tile_compact,bench_march_start_ns,9112.86
tcam_tile_compact,bench_mbist_cycles,5126
tcam_tile_compact,bench_repair_worst_cycles,145
tcam_tile_compact,bench_unfence_repair_cycles,122
tcam_tile_compact,bench_write_ahead_repair_cycles,119
tcam_tile_compact,bench_write_repair_stale_lookups,0
tcam_tile_compact,cell_area_um2,1624.46
tcam_tile_compact,core_area_um2,18670.2
tcam_tile_compact,die_area_um2,19302
tcam_tile_compact,excepted_endpoints,24
tcam_tile_compact,exceptions,11
tcam_tile_compact,hold_slack_ns,0.015936
tcam_tile_compact,period_ns,0.833
tcam_tile_compact,power_mw,30.6239
tcam_tile_compact,setup_slack_ns,0.029738
tcam_tile_compact,synth_cells,8331
tcam_tile_compact,timed_endpoints,14992
tcam_tile_compact,wire_length_um,228815
tcam_tile_slots5,bench_fence_ahead_repair_cycles,100
tcam_tile_slots5,bench_fence_unfence_repair_cycles,100
tcam_tile_slots5,bench_latency_cycles,11
tcam_tile_slots5,bench_lookup_rate_gps,1.16297
tcam_tile_slots5,bench_march_end_ns,13650.5
tcam_tile_slots5,bench_march_start_ns,9405.22
tcam_tile_slots5,bench_mbist_cycles,5126
tcam_tile_slots5,bench_repair_worst_cycles,100
tcam_tile_slots5,bench_unfence_repair_cycles,85
tcam_tile_slots5,bench_write_ahead_repair_cycles,100
tcam_tile_slots5,bench_write_repair_stale_lookups,0
tcam_tile_slots5,cell_area_um2,1957.26
tcam_tile_slots5,core_area_um2,29266.9
tcam_tile_slots5,die_area_um2,30053.2
tcam_tile_slots5,excepted_endpoints,24
tcam_tile_slots5,exceptions,11
tcam_tile_slots5,hold_slack_ns,0.017241
tcam_tile_slots5,period_ns,0.833
tcam_tile_slots5,power_mw,37.4116
tcam_tile_slots5,setup_slack_ns,0.041435
tcam_tile_slots5,synth_cells,10227
tcam_tile_slots5,timed_endpoints,18040
tcam_tile_slots5,wire_length_um,252246
tcam_tile_spares,bench_fence_ahead_repair_cycles,119
tcam_tile_spares,bench_fence_unfence_repair_cycles,145
tcam_tile_spares,bench_latency_cycles,11
tcam_tile_spares,bench_lookup_rate_gps,1.16297
tcam_tile_spares,bench_march_end_ns,13358.2
tcam_tile_spares,bench_march_start_ns,9112.86
tcam_tile_spares,bench_mbist_cycles,5126
tcam_tile_spares,bench_repair_worst_cycles,145
tcam_tile_spares,bench_unfence_repair_cycles,122
tcam_tile_spares,bench_write_ahead_repair_cycles,119
tcam_tile_spares,bench_write_repair_stale_lookups,0
tcam_tile_spares,cell_area_um2,1617.01
tcam_tile_spares,core_area_um2,23413.7
tcam_tile_spares,die_area_um2,24132.9
tcam_tile_spares,excepted_endpoints,24
tcam_tile_spares,exceptions,11
tcam_tile_spares,hold_slack_ns,0.01676
tcam_tile_spares,period_ns,0.833
tcam_tile_spares,power_mw,30.134
tcam_tile_spares,setup_slack_ns,0.027924
tcam_tile_spares,synth_cells,8331
tcam_tile_spares,timed_endpoints,14992
tcam_tile_spares,wire_length_um,209688
tcam_top,bench_fence_ahead_repair_cycles,119
tcam_top,bench_fence_unfence_repair_cycles,145
tcam_top,bench_latency_cycles,11
tcam_top,bench_lookup_rate_gps,0.96875
tcam_top,bench_march_end_ns,15657
tcam_top,bench_march_start_ns,10550.7
tcam_top,bench_mbist_cycles,5126
tcam_top,bench_repair_worst_cycles,145
tcam_top,bench_unfence_repair_cycles,122
tcam_top,bench_write_ahead_repair_cycles,119
tcam_top,bench_write_repair_stale_lookups,0
tcam_top,cell_area_um2,2019.8
tcam_top,core_area_um2,12546.1
tcam_top,die_area_um2,117763
tcam_top,excepted_endpoints,684
tcam_top,exceptions,28
tcam_top,hold_slack_ns,0.016096
tcam_top,max_delays_ns,1
tcam_top,period_ns,1
tcam_top,power_mw,108.691
tcam_top,setup_slack_ns,0.071528
tcam_top,synth_cells,10557
tcam_top,timed_endpoints,17574
tcam_top,wire_length_um,116462
tcam_top_1200,bench_fence_ahead_repair_cycles,119
tcam_top_1200,bench_fence_unfence_repair_cycles,145
tcam_top_1200,bench_latency_cycles,11
tcam_top_1200,bench_lookup_rate_gps,1.16297
tcam_top_1200,bench_march_end_ns,13358.2
tcam_top_1200,bench_march_start_ns,9112.86
tcam_top_1200,bench_mbist_cycles,5126
tcam_top_1200,bench_repair_worst_cycles,145
tcam_top_1200,bench_unfence_repair_cycles,122
tcam_top_1200,bench_write_ahead_repair_cycles,119
tcam_top_1200,bench_write_repair_stale_lookups,0
tcam_top_1200,cell_area_um2,2055.01
tcam_top_1200,core_area_um2,12546.1
tcam_top_1200,die_area_um2,117763
tcam_top_1200,excepted_endpoints,684
tcam_top_1200,exceptions,28
tcam_top_1200,hold_slack_ns,0.017868
tcam_top_1200,max_delays_ns,0.833
tcam_top_1200,period_ns,0.833
tcam_top_1200,power_mw,127.267
tcam_top_1200,setup_slack_ns,0.069011
tcam_top_1200,synth_cells,10910
tcam_top_1200,timed_endpoints,17778
tcam_top_1200,wire_length_um,118548
tcam_top_compact,bench_fence_ahead_repair_cycles,119
tcam_top_compact,bench_fence_unfence_repair_cycles,145
tcam_top_compact,bench_latency_cycles,11
tcam_top_compact,bench_lookup_rate_gps,1.16297
tcam_top_compact,bench_march_end_ns,13358.2
tcam_top_compact,bench_march_start_ns,9112.86
tcam_top_compact,bench_mbist_cycles,5126
tcam_top_compact,bench_repair_worst_cycles,145
tcam_top_compact,bench_unfence_repair_cycles,122
tcam_top_compact,bench_write_ahead_repair_cycles,119
tcam_top_compact,bench_write_repair_stale_lookups,0
tcam_top_compact,cell_area_um2,2134.77
tcam_top_compact,core_area_um2,11387
tcam_top_compact,die_area_um2,96101.2
tcam_top_compact,excepted_endpoints,684
tcam_top_compact,exceptions,28
tcam_top_compact,hold_slack_ns,0.018432
tcam_top_compact,max_delays_ns,0.833
tcam_top_compact,period_ns,0.833
tcam_top_compact,power_mw,129.878
tcam_top_compact,setup_slack_ns,0.071768
tcam_top_compact,synth_cells,10858
tcam_top_compact,timed_endpoints,17892
tcam_top_compact,wire_length_um,115996
tcam_top_error_count,bench_fence_ahead_repair_cycles,119
tcam_top_error_count,bench_fence_unfence_repair_cycles,145
tcam_top_error_count,bench_latency_cycles,11
tcam_top_error_count,bench_lookup_rate_gps,0.96875
tcam_top_error_count,bench_march_end_ns,15657
tcam_top_error_count,bench_march_start_ns,10550.7
tcam_top_error_count,bench_mbist_cycles,5126
tcam_top_error_count,bench_repair_worst_cycles,145
tcam_top_error_count,bench_unfence_repair_cycles,122
tcam_top_error_count,bench_write_ahead_repair_cycles,119
tcam_top_error_count,bench_write_repair_stale_lookups,0
tcam_top_error_count,cell_area_um2,2056.2
tcam_top_error_count,core_area_um2,12546.1
tcam_top_error_count,die_area_um2,117763
tcam_top_error_count,excepted_endpoints,684
tcam_top_error_count,exceptions,28
tcam_top_error_count,hold_slack_ns,0.014782
tcam_top_error_count,max_delays_ns,1
tcam_top_error_count,period_ns,1
tcam_top_error_count,power_mw,108.764
tcam_top_error_count,setup_slack_ns,0.051484
tcam_top_error_count,synth_cells,10816
tcam_top_error_count,timed_endpoints,17778
tcam_top_error_count,wire_length_um,130663
tcam_top_shadow_slots,bench_fence_ahead_repair_cycles,119
tcam_top_shadow_slots,bench_fence_unfence_repair_cycles,145
tcam_top_shadow_slots,bench_latency_cycles,11
tcam_top_shadow_slots,bench_lookup_rate_gps,1.16297
tcam_top_shadow_slots,bench_march_end_ns,13358.2
tcam_top_shadow_slots,bench_march_start_ns,9112.86
tcam_top_shadow_slots,bench_mbist_cycles,5126
tcam_top_shadow_slots,bench_repair_worst_cycles,145
tcam_top_shadow_slots,bench_unfence_repair_cycles,122
tcam_top_shadow_slots,bench_write_ahead_repair_cycles,119
tcam_top_shadow_slots,bench_write_repair_stale_lookups,0
tcam_top_shadow_slots,cell_area_um2,2124.87
tcam_top_shadow_slots,core_area_um2,12546.1
tcam_top_shadow_slots,die_area_um2,117763
tcam_top_shadow_slots,excepted_endpoints,684
tcam_top_shadow_slots,exceptions,28
tcam_top_shadow_slots,hold_slack_ns,0.018248
tcam_top_shadow_slots,max_delays_ns,0.833
tcam_top_shadow_slots,period_ns,0.833
tcam_top_shadow_slots,power_mw,128.093
tcam_top_shadow_slots,setup_slack_ns,0.051445
tcam_top_shadow_slots,synth_cells,10858
tcam_top_shadow_slots,timed_endpoints,17880
tcam_top_shadow_slots,wire_length_um,120222
tcam_top_slots5,bench_fence_ahead_repair_cycles,100
tcam_top_slots5,bench_fence_unfence_repair_cycles,100
tcam_top_slots5,bench_latency_cycles,11
tcam_top_slots5,bench_lookup_rate_gps,1.16297
tcam_top_slots5,bench_march_end_ns,13650.5
tcam_top_slots5,bench_march_start_ns,9405.22
tcam_top_slots5,bench_mbist_cycles,5126
tcam_top_slots5,bench_repair_worst_cycles,100
tcam_top_slots5,bench_unfence_repair_cycles,85
tcam_top_slots5,bench_write_ahead_repair_cycles,100
tcam_top_slots5,bench_write_repair_stale_lookups,0
tcam_top_slots5,cell_area_um2,2393.19
tcam_top_slots5,core_area_um2,14186.3
tcam_top_slots5,die_area_um2,143631
tcam_top_slots5,excepted_endpoints,684
tcam_top_slots5,exceptions,28
tcam_top_slots5,hold_slack_ns,0.017252
tcam_top_slots5,max_delays_ns,0.833
tcam_top_slots5,period_ns,0.833
tcam_top_slots5,power_mw,157.544
tcam_top_slots5,setup_slack_ns,0.054326
tcam_top_slots5,synth_cells,12036
tcam_top_slots5,timed_endpoints,19866
tcam_top_slots5,wire_length_um,146733
tcam_top_spares,bench_fence_ahead_repair_cycles,119
tcam_top_spares,bench_fence_unfence_repair_cycles,145
tcam_top_spares,bench_latency_cycles,11
tcam_top_spares,bench_lookup_rate_gps,1.16297
tcam_top_spares,bench_march_end_ns,13358.2
tcam_top_spares,bench_march_start_ns,9112.86
tcam_top_spares,bench_mbist_cycles,5126
tcam_top_spares,bench_repair_worst_cycles,145
tcam_top_spares,bench_unfence_repair_cycles,122
tcam_top_spares,bench_write_ahead_repair_cycles,119
tcam_top_spares,bench_write_repair_stale_lookups,0
tcam_top_spares,cell_area_um2,2124.87
tcam_top_spares,core_area_um2,12546.1
tcam_top_spares,die_area_um2,117763
tcam_top_spares,excepted_endpoints,684
tcam_top_spares,exceptions,28
tcam_top_spares,hold_slack_ns,0.018248
tcam_top_spares,max_delays_ns,0.833
tcam_top_spares,period_ns,0.833
tcam_top_spares,power_mw,128.092
tcam_top_spares,setup_slack_ns,0.051499
tcam_top_spares,synth_cells,10910
tcam_top_spares,timed_endpoints,17868
tcam_top_spares,wire_length_um,119804
