name,figure,value
fsync,bench_beats_checked,18879
fsync,bench_cycles,125509
fsync,bench_cycles_per_lag,5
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
fsync,cell_area_um2,752198
fsync,core_area_um2,6.06194e+06
fsync,die_area_um2,6.11758e+06
fsync,excepted_endpoints,148
fsync,exceptions,10
fsync,hold_slack_ns,0.104812
fsync,max_delays_ns,82.5
fsync,period_ns,12.5
fsync,power_mw,130.079
fsync,setup_slack_ns,0.125735
fsync,synth_cells,45818
fsync,timed_endpoints,51290
fsync,wire_length_um,2.67863e+06
