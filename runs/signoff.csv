name,figure,value
charcoal_mf,bench_latency_cycles,11
charcoal_mf,bench_peak_positions_per_cycle,8
charcoal_mf,bench_workload_positions_per_cycle,4.643
charcoal_mf,cell_area_um2,9174.7
charcoal_mf,core_area_um2,147818
charcoal_mf,die_area_um2,152670
charcoal_mf,excepted_endpoints,4
charcoal_mf,exceptions,8
charcoal_mf,hold_slack_ns,0.004843
charcoal_mf,max_delays_ns,0.7
charcoal_mf,period_ns,1.2195
charcoal_mf,power_mw,157.804
charcoal_mf,setup_slack_ns,0.020659
charcoal_mf,synth_cells,40870
charcoal_mf,timed_endpoints,47674
charcoal_mf,wire_length_um,617730
charcoal_mf_eco,bench_latency_cycles,11
charcoal_mf_eco,bench_peak_positions_per_cycle,8
charcoal_mf_eco,bench_workload_positions_per_cycle,4.643
charcoal_mf_eco,cell_area_um2,9174.7
charcoal_mf_eco,core_area_um2,147818
charcoal_mf_eco,die_area_um2,152670
charcoal_mf_eco,excepted_endpoints,4
charcoal_mf_eco,exceptions,8
charcoal_mf_eco,hold_slack_ns,0.004843
charcoal_mf_eco,max_delays_ns,0.7
charcoal_mf_eco,period_ns,1.1765
charcoal_mf_eco,power_mw,161.85
charcoal_mf_eco,setup_slack_ns,0.005039
charcoal_mf_eco,synth_cells,40870
charcoal_mf_eco,timed_endpoints,47674
charcoal_mf_eco,touched_pct,0.0118624
charcoal_mf_eco,wire_length_um,617730
mf_bank,bench_latency_cycles,11
mf_bank,bench_peak_positions_per_cycle,8
mf_bank,bench_workload_positions_per_cycle,4.643
mf_bank,cell_area_um2,7101.04
mf_bank,core_area_um2,14061
mf_bank,die_area_um2,14331.1
mf_bank,excepted_endpoints,0
mf_bank,exceptions,2
mf_bank,hold_slack_ns,0.004157
mf_bank,period_ns,1.2195
mf_bank,power_mw,18.2471
mf_bank,setup_slack_ns,0.006811
mf_bank,synth_cells,30507
mf_bank,timed_endpoints,43510
mf_bank,wire_length_um,482248
mf_bank_eco,bench_latency_cycles,11
mf_bank_eco,bench_peak_positions_per_cycle,8
mf_bank_eco,bench_workload_positions_per_cycle,4.643
mf_bank_eco,cell_area_um2,7101.04
mf_bank_eco,core_area_um2,14061
mf_bank_eco,die_area_um2,14331.1
mf_bank_eco,excepted_endpoints,0
mf_bank_eco,exceptions,2
mf_bank_eco,hold_slack_ns,0.004157
mf_bank_eco,period_ns,1.1765
mf_bank_eco,power_mw,18.6979
mf_bank_eco,setup_slack_ns,0.005393
mf_bank_eco,synth_cells,30507
mf_bank_eco,timed_endpoints,43510
mf_bank_eco,touched_pct,0.413414
mf_bank_eco,wire_length_um,482248
