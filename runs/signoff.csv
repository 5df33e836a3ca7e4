name,figure,value
fsync,bench_beats_checked,18879
fsync,bench_cycles,250504
fsync,bench_cycles_per_lag,10
fsync,bench_first_cycle_accepts,1
fsync,bench_handshake_resets,0
fsync,bench_report_resets,0
fsync,bench_reports_after_symbol_reset,0
fsync,bench_reports_checked,3
fsync,bench_reports_dropped,0
fsync,bench_reports_lost,0
fsync,bench_reports_repeated,0
fsync,bench_reports_skipped,0
fsync,bench_symbol_resets,0
fsync,bench_tags_checked,3
fsync,bench_transform_cycles,2
fsync,cell_area_um2,658995
fsync,core_area_um2,5.88906e+06
fsync,die_area_um2,5.9439e+06
fsync,excepted_endpoints,166
fsync,exceptions,12
fsync,hold_slack_ns,0.135192
fsync,max_delays_ns,82.5
fsync,period_ns,12.5
fsync,power_mw,84.5152
fsync,setup_slack_ns,1.14726
fsync,synth_cells,37759
fsync,timed_endpoints,45836
fsync,wire_length_um,2.35169e+06
fsync_fast,bench_beats_checked,18879
fsync_fast,bench_cycles,125509
fsync_fast,bench_cycles_per_lag,5
fsync_fast,bench_first_cycle_accepts,1
fsync_fast,bench_handshake_resets,0
fsync_fast,bench_report_resets,0
fsync_fast,bench_reports_after_symbol_reset,0
fsync_fast,bench_reports_checked,3
fsync_fast,bench_reports_dropped,0
fsync_fast,bench_reports_lost,0
fsync_fast,bench_reports_repeated,0
fsync_fast,bench_reports_skipped,0
fsync_fast,bench_symbol_resets,0
fsync_fast,bench_tags_checked,3
fsync_fast,bench_transform_cycles,1
fsync_fast,cell_area_um2,741517
fsync_fast,core_area_um2,6.05954e+06
fsync_fast,die_area_um2,6.11517e+06
fsync_fast,excepted_endpoints,166
fsync_fast,exceptions,12
fsync_fast,hold_slack_ns,0.135356
fsync_fast,max_delays_ns,82.5
fsync_fast,period_ns,12.5
fsync_fast,power_mw,108.725
fsync_fast,setup_slack_ns,0.894116
fsync_fast,synth_cells,45318
fsync_fast,timed_endpoints,51360
fsync_fast,wire_length_um,2.7355e+06
fsync_fast_pls_turn,bench_beats_checked,18879
fsync_fast_pls_turn,bench_cycles,125509
fsync_fast_pls_turn,bench_cycles_per_lag,5
fsync_fast_pls_turn,bench_first_cycle_accepts,1
fsync_fast_pls_turn,bench_handshake_resets,0
fsync_fast_pls_turn,bench_report_resets,0
fsync_fast_pls_turn,bench_reports_after_symbol_reset,0
fsync_fast_pls_turn,bench_reports_checked,3
fsync_fast_pls_turn,bench_reports_dropped,0
fsync_fast_pls_turn,bench_reports_lost,0
fsync_fast_pls_turn,bench_reports_repeated,0
fsync_fast_pls_turn,bench_reports_skipped,0
fsync_fast_pls_turn,bench_symbol_resets,0
fsync_fast_pls_turn,bench_tags_checked,3
fsync_fast_pls_turn,bench_transform_cycles,1
fsync_fast_pls_turn,cell_area_um2,744229
fsync_fast_pls_turn,core_area_um2,6.05954e+06
fsync_fast_pls_turn,die_area_um2,6.11517e+06
fsync_fast_pls_turn,excepted_endpoints,166
fsync_fast_pls_turn,exceptions,12
fsync_fast_pls_turn,hold_slack_ns,0.135224
fsync_fast_pls_turn,max_delays_ns,82.5
fsync_fast_pls_turn,period_ns,12.5
fsync_fast_pls_turn,power_mw,108.769
fsync_fast_pls_turn,setup_slack_ns,0.208251
fsync_fast_pls_turn,synth_cells,45482
fsync_fast_pls_turn,timed_endpoints,51400
fsync_fast_pls_turn,wire_length_um,2.76555e+06
