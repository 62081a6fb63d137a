name,figure,value
pfe_bank,bench_cycles,13029
pfe_bank,bench_entries_per_bank,76
pfe_bank,bench_lines_per_kcycle,1999.9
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
pfe_bank,power_mw,27.8538
pfe_bank,setup_slack_ns,0.01829
pfe_bank,synth_cells,58143
pfe_bank,timed_endpoints,42792
pfe_bank,wire_length_um,584769
pfe_top-base,bench_cycles,13029
pfe_top-base,bench_entries_per_bank,76
pfe_top-base,bench_lines_per_kcycle,1999.9
pfe_top-base,bench_round_trip_cycles,190
pfe_top-base,bench_window_end_ns,9274.9
pfe_top-base,bench_window_start_ns,1658.9
pfe_top-base,cell_area_um2,6427.9
pfe_top-base,core_area_um2,125553
pfe_top-base,die_area_um2,126691
pfe_top-base,excepted_endpoints,344
pfe_top-base,exceptions,9
pfe_top-base,hold_slack_ns,0.008348
pfe_top-base,max_delays_ns,18.952
pfe_top-base,outline_aspect,6.57795
pfe_top-base,period_ns,0.952
pfe_top-base,power_mw,179.54
pfe_top-base,setup_slack_ns,0.015787
pfe_top-base,synth_cells,30039
pfe_top-base,throughput_margin_per_kcycle,-0.1
pfe_top-base,timed_endpoints,28242
pfe_top-base,wire_length_um,539805
pfe_top-reduced,bench_cycles,13029
pfe_top-reduced,bench_entries_per_bank,76
pfe_top-reduced,bench_lines_per_kcycle,1999.9
pfe_top-reduced,bench_round_trip_cycles,190
pfe_top-reduced,bench_window_end_ns,9274.9
pfe_top-reduced,bench_window_start_ns,1658.9
pfe_top-reduced,synth_cells,30039
pfe_top-reduced,throughput_margin_per_kcycle,-0.1
