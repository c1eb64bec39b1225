name,figure,value
ddmc,bench_bins_lost,0
ddmc,bench_bins_per_cycle,1
ddmc,bench_cycles,62192
ddmc,bench_window_latency_cycles,10
ddmc,cell_area_um2,844714
ddmc,core_area_um2,4.43651e+06
ddmc,die_area_um2,4.52776e+06
ddmc,excepted_endpoints,168
ddmc,exceptions,10
ddmc,hold_slack_ns,0.067604
ddmc,max_delays_ns,8.695
ddmc,period_ns,8.695
ddmc,power_mw,72.4411
ddmc,setup_slack_ns,1.32872
ddmc,synth_cells,35397
ddmc,timed_endpoints,47760
ddmc,wire_length_um,3.10349e+06
ddmc6,bench_bins_lost,0
ddmc6,bench_bins_per_cycle,1
ddmc6,bench_cycles,62332
ddmc6,bench_window_latency_cycles,10
ddmc6,cell_area_um2,1.03919e+06
ddmc6,core_area_um2,5.30904e+06
ddmc6,die_area_um2,5.40883e+06
ddmc6,excepted_endpoints,168
ddmc6,exceptions,10
ddmc6,hold_slack_ns,0.022172
ddmc6,max_delays_ns,8.695
ddmc6,period_ns,8.695
ddmc6,power_mw,86.0099
ddmc6,setup_slack_ns,1.01912
ddmc6,synth_cells,41670
ddmc6,timed_endpoints,56546
ddmc6,wire_length_um,4.35674e+06
ddmc6_140m,bench_bins_lost,0
ddmc6_140m,bench_bins_per_cycle,1
ddmc6_140m,bench_cycles,62333
ddmc6_140m,bench_window_latency_cycles,10
ddmc6_140m,cell_area_um2,1.10004e+06
ddmc6_140m,core_area_um2,5.30904e+06
ddmc6_140m,die_area_um2,5.40883e+06
ddmc6_140m,excepted_endpoints,168
ddmc6_140m,exceptions,10
ddmc6_140m,hold_slack_ns,0.100602
ddmc6_140m,max_delays_ns,7.142
ddmc6_140m,period_ns,7.142
ddmc6_140m,power_mw,109.329
ddmc6_140m,setup_slack_ns,0.284868
ddmc6_140m,synth_cells,43519
ddmc6_140m,timed_endpoints,59246
ddmc6_140m,wire_length_um,4.57675e+06
ddmc6_eco,bench_bins_lost,0
ddmc6_eco,bench_bins_per_cycle,1
ddmc6_eco,bench_cycles,62332
ddmc6_eco,bench_window_latency_cycles,10
ddmc6_eco,cell_area_um2,1.04321e+06
ddmc6_eco,core_area_um2,5.30904e+06
ddmc6_eco,die_area_um2,5.40883e+06
ddmc6_eco,excepted_endpoints,168
ddmc6_eco,exceptions,10
ddmc6_eco,hold_slack_ns,0.072731
ddmc6_eco,max_delays_ns,8.695
ddmc6_eco,period_ns,8.695
ddmc6_eco,power_mw,86.0764
ddmc6_eco,setup_slack_ns,1.05383
ddmc6_eco,synth_cells,41670
ddmc6_eco,timed_endpoints,56546
ddmc6_eco,wire_length_um,4.32801e+06
ddmc6_eco_si,bench_bins_lost,0
ddmc6_eco_si,bench_bins_per_cycle,1
ddmc6_eco_si,bench_cycles,62332
ddmc6_eco_si,bench_window_latency_cycles,10
ddmc6_eco_si,cell_area_um2,1.04321e+06
ddmc6_eco_si,core_area_um2,5.30904e+06
ddmc6_eco_si,die_area_um2,5.40883e+06
ddmc6_eco_si,excepted_endpoints,168
ddmc6_eco_si,exceptions,10
ddmc6_eco_si,hold_slack_ns,0.072748
ddmc6_eco_si,max_delays_ns,8.695
ddmc6_eco_si,period_ns,8.695
ddmc6_eco_si,power_mw,86.0755
ddmc6_eco_si,setup_slack_ns,1.05381
ddmc6_eco_si,synth_cells,41670
ddmc6_eco_si,timed_endpoints,56546
ddmc6_eco_si,wire_length_um,4.32804e+06
ddmc6_si,bench_bins_lost,0
ddmc6_si,bench_bins_per_cycle,1
ddmc6_si,bench_cycles,62332
ddmc6_si,bench_window_latency_cycles,10
ddmc6_si,cell_area_um2,1.03919e+06
ddmc6_si,core_area_um2,5.30904e+06
ddmc6_si,die_area_um2,5.40883e+06
ddmc6_si,excepted_endpoints,168
ddmc6_si,exceptions,10
ddmc6_si,hold_slack_ns,0.022172
ddmc6_si,max_delays_ns,8.695
ddmc6_si,period_ns,8.695
ddmc6_si,power_mw,86.0089
ddmc6_si,setup_slack_ns,1.0191
ddmc6_si,synth_cells,41670
ddmc6_si,timed_endpoints,56546
ddmc6_si,wire_length_um,4.35683e+06
ddmc_eco,bench_bins_lost,0
ddmc_eco,bench_bins_per_cycle,1
ddmc_eco,bench_cycles,62192
ddmc_eco,bench_window_latency_cycles,10
ddmc_eco,cell_area_um2,846454
ddmc_eco,core_area_um2,4.43651e+06
ddmc_eco,die_area_um2,4.52776e+06
ddmc_eco,excepted_endpoints,168
ddmc_eco,exceptions,10
ddmc_eco,hold_slack_ns,0.0915
ddmc_eco,max_delays_ns,8.695
ddmc_eco,period_ns,8.695
ddmc_eco,power_mw,72.4832
ddmc_eco,setup_slack_ns,1.33016
ddmc_eco,synth_cells,35397
ddmc_eco,timed_endpoints,47760
ddmc_eco,wire_length_um,3.0938e+06
