name,figure,value
lampasas_vcc,bench_cycles,7623
lampasas_vcc,bench_latency_cycles,21
lampasas_vcc,bench_sites_per_cycle,3
lampasas_vcc,cell_area_um2,10622.2
lampasas_vcc,core_area_um2,27097.1
lampasas_vcc,die_area_um2,28568.4
lampasas_vcc,excepted_endpoints,1140
lampasas_vcc,exceptions,16
lampasas_vcc,hold_slack_ns,0.008764
lampasas_vcc,logic_power_mw,16.2771
lampasas_vcc,max_delays_ns,10.889
lampasas_vcc,period_ns,0.889
lampasas_vcc,power_mw,79.7305
lampasas_vcc,setup_slack_ns,0.027365
lampasas_vcc,synth_cells,56131
lampasas_vcc,timed_endpoints,63236
lampasas_vcc,wire_length_um,518898
lampasas_vcc-eco,bench_cycles,7623
lampasas_vcc-eco,bench_latency_cycles,21
lampasas_vcc-eco,bench_sites_per_cycle,3
lampasas_vcc-eco,cell_area_um2,10622.2
lampasas_vcc-eco,core_area_um2,27097.1
lampasas_vcc-eco,die_area_um2,28568.4
lampasas_vcc-eco,excepted_endpoints,1140
lampasas_vcc-eco,exceptions,16
lampasas_vcc-eco,hold_slack_ns,0.008761
lampasas_vcc-eco,logic_power_mw,16.2805
lampasas_vcc-eco,max_delays_ns,10.889
lampasas_vcc-eco,period_ns,0.889
lampasas_vcc-eco,power_mw,79.7338
lampasas_vcc-eco,setup_slack_ns,0.027365
lampasas_vcc-eco,synth_cells,56311
lampasas_vcc-eco,timed_endpoints,63236
lampasas_vcc-eco,wire_length_um,520476
lampasas_vcc_1g25,bench_cycles,7743
lampasas_vcc_1g25,bench_latency_cycles,21
lampasas_vcc_1g25,bench_sites_per_cycle,3
lampasas_vcc_1g25,cell_area_um2,10650.7
lampasas_vcc_1g25,core_area_um2,27097.1
lampasas_vcc_1g25,die_area_um2,28568.4
lampasas_vcc_1g25,excepted_endpoints,1140
lampasas_vcc_1g25,exceptions,16
lampasas_vcc_1g25,hold_slack_ns,0.008645
lampasas_vcc_1g25,logic_power_mw,17.9829
lampasas_vcc_1g25,max_delays_ns,10.8
lampasas_vcc_1g25,period_ns,0.8
lampasas_vcc_1g25,power_mw,86.1995
lampasas_vcc_1g25,setup_slack_ns,0.022112
lampasas_vcc_1g25,synth_cells,56879
lampasas_vcc_1g25,timed_endpoints,63236
lampasas_vcc_1g25,wire_length_um,529444
lampasas_vcc_1k,bench_cycles,14230
lampasas_vcc_1k,bench_latency_cycles,19
lampasas_vcc_1k,bench_sites_per_cycle,3
lampasas_vcc_1k,cell_area_um2,11556.3
lampasas_vcc_1k,core_area_um2,36615.6
lampasas_vcc_1k,die_area_um2,38323.2
lampasas_vcc_1k,die_height_over_width,1.5
lampasas_vcc_1k,excepted_endpoints,1152
lampasas_vcc_1k,exceptions,15
lampasas_vcc_1k,hold_slack_ns,0.007993
lampasas_vcc_1k,logic_power_mw,14.6515
lampasas_vcc_1k,max_delays_ns,10.8
lampasas_vcc_1k,period_ns,0.8
lampasas_vcc_1k,power_mw,98.1449
lampasas_vcc_1k,setup_slack_ns,0.010506
lampasas_vcc_1k,synth_cells,61346
lampasas_vcc_1k,timed_endpoints,86087
lampasas_vcc_1k,wire_length_um,650309
lampasas_vcc_column,bench_cycles,7743
lampasas_vcc_column,bench_latency_cycles,21
lampasas_vcc_column,bench_sites_per_cycle,3
lampasas_vcc_column,cell_area_um2,10766
lampasas_vcc_column,core_area_um2,27081.5
lampasas_vcc_column,die_area_um2,28553.5
lampasas_vcc_column,die_height_over_width,1.50588
lampasas_vcc_column,excepted_endpoints,1140
lampasas_vcc_column,exceptions,15
lampasas_vcc_column,hold_slack_ns,0.008552
lampasas_vcc_column,logic_power_mw,18.2335
lampasas_vcc_column,max_delays_ns,10.8
lampasas_vcc_column,period_ns,0.8
lampasas_vcc_column,power_mw,86.5082
lampasas_vcc_column,setup_slack_ns,0.019977
lampasas_vcc_column,synth_cells,56879
lampasas_vcc_column,timed_endpoints,78679
lampasas_vcc_column,wire_length_um,564254
