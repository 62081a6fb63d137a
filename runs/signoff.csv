name,figure,value
pfe_bank,bench_cycles,35920
pfe_bank,bench_entries_per_bank,76
pfe_bank,bench_lines_per_kcycle,2000
pfe_bank,bench_round_trip_cycles,190
pfe_bank,bench_window_end_ns,9274.9
pfe_bank,bench_window_start_ns,1658.9
pfe_bank,cell_area_um2,10319.1
pfe_bank,core_area_um2,15148.6
pfe_bank,die_area_um2,16240.1
pfe_bank,excepted_endpoints,12
pfe_bank,exceptions,4
pfe_bank,hold_slack_ns,0.010412
pfe_bank,max_delays_ns,10.952
pfe_bank,period_ns,0.952
pfe_bank,power_mw,27.9337
pfe_bank,setup_slack_ns,0.01829
pfe_bank,synth_cells,58143
pfe_bank,timed_endpoints,42792
pfe_bank,wire_length_um,584769
pfe_top-base,bench_cycles,35920
pfe_top-base,bench_entries_per_bank,76
pfe_top-base,bench_lines_per_kcycle,2000
pfe_top-base,bench_round_trip_cycles,190
pfe_top-base,bench_window_end_ns,9274.9
pfe_top-base,bench_window_start_ns,1658.9
pfe_top-base,cell_area_um2,6332.41
pfe_top-base,core_area_um2,125553
pfe_top-base,die_area_um2,126691
pfe_top-base,excepted_endpoints,344
pfe_top-base,exceptions,9
pfe_top-base,hold_slack_ns,0.01142
pfe_top-base,max_delays_ns,18.952
pfe_top-base,outline_aspect,6.57795
pfe_top-base,period_ns,0.952
pfe_top-base,power_mw,179.751
pfe_top-base,setup_slack_ns,0.017231
pfe_top-base,synth_cells,29054
pfe_top-base,throughput_margin_per_kcycle,0
pfe_top-base,timed_endpoints,28098
pfe_top-base,wire_length_um,495437
pfe_top-reduced,bench_cycles,35920
pfe_top-reduced,bench_entries_per_bank,76
pfe_top-reduced,bench_lines_per_kcycle,2000
pfe_top-reduced,bench_round_trip_cycles,190
pfe_top-reduced,bench_window_end_ns,9274.9
pfe_top-reduced,bench_window_start_ns,1658.9
pfe_top-reduced,cell_area_um2,6095.66
pfe_top-reduced,core_area_um2,120384
pfe_top-reduced,die_area_um2,121622
pfe_top-reduced,excepted_endpoints,344
pfe_top-reduced,exceptions,9
pfe_top-reduced,hold_slack_ns,0.005952
pfe_top-reduced,max_delays_ns,18.952
pfe_top-reduced,outline_aspect,6.85207
pfe_top-reduced,period_ns,0.952
pfe_top-reduced,power_mw,179.358
pfe_top-reduced,setup_slack_ns,0.010416
pfe_top-reduced,strip_share,0.0400058
pfe_top-reduced,synth_cells,29054
pfe_top-reduced,throughput_margin_per_kcycle,0
pfe_top-reduced,timed_endpoints,28098
pfe_top-reduced,wire_length_um,531714
