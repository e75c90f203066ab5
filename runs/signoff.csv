name,figure,value
kvs,bench_page_cross_stall_cycles,0
kvs,bench_read_beats_per_1024,1024
kvs,bench_read_latency_cycles,7
kvs,bench_workload_window_end_ns,2263
kvs,bench_workload_window_start_ns,1298
kvs,cell_area_um2,4606.45
kvs,core_area_um2,153108
kvs,die_area_um2,153108
kvs,excepted_endpoints,7772
kvs,exceptions,15
kvs,hold_slack_ns,0.027813
kvs,max_delays_ns,10.943
kvs,period_ns,0.943
kvs,power_mw,271.832
kvs,setup_slack_ns,0.022701
kvs,synth_cells,17798
kvs,timed_endpoints,20664
kvs,wire_length_um,875213
kvs_1150,bench_page_cross_stall_cycles,0
kvs_1150,bench_read_beats_per_1024,1024
kvs_1150,bench_read_latency_cycles,7
kvs_1150,bench_workload_window_end_ns,2108
kvs_1150,bench_workload_window_start_ns,1218
kvs_1150,cell_area_um2,4361.05
kvs_1150,core_area_um2,153108
kvs_1150,die_area_um2,153108
kvs_1150,excepted_endpoints,7772
kvs_1150,exceptions,15
kvs_1150,hold_slack_ns,0.015955
kvs_1150,max_delays_ns,10.869
kvs_1150,period_ns,0.869
kvs_1150,power_mw,296.199
kvs_1150,setup_slack_ns,0.034351
kvs_1150,synth_cells,17724
kvs_1150,timed_endpoints,20664
kvs_1150,wire_length_um,873122
kvs_bank,cell_area_um2,1660.4
kvs_bank,core_area_um2,13499.9
kvs_bank,die_area_um2,13756.1
kvs_bank,excepted_endpoints,0
kvs_bank,exceptions,2
kvs_bank,hold_slack_ns,0.014486
kvs_bank,period_ns,0.943
kvs_bank,power_mw,32.2919
kvs_bank,setup_slack_ns,0.0294
kvs_bank,synth_cells,7174
kvs_bank,timed_endpoints,10724
kvs_bank,wire_length_um,119981
kvs_bank_1150,cell_area_um2,1744.67
kvs_bank_1150,core_area_um2,13499.9
kvs_bank_1150,die_area_um2,13756.1
kvs_bank_1150,excepted_endpoints,0
kvs_bank_1150,exceptions,2
kvs_bank_1150,hold_slack_ns,0.015594
kvs_bank_1150,period_ns,0.869
kvs_bank_1150,power_mw,35.0527
kvs_bank_1150,setup_slack_ns,0.018316
kvs_bank_1150,synth_cells,7165
kvs_bank_1150,timed_endpoints,10724
kvs_bank_1150,wire_length_um,118451
kvs_bank_spares,cell_area_um2,1687.66
kvs_bank_spares,core_area_um2,13499.9
kvs_bank_spares,die_area_um2,13756.1
kvs_bank_spares,excepted_endpoints,0
kvs_bank_spares,exceptions,2
kvs_bank_spares,hold_slack_ns,0.014486
kvs_bank_spares,period_ns,0.943
kvs_bank_spares,power_mw,32.2921
kvs_bank_spares,setup_slack_ns,0.029885
kvs_bank_spares,synth_cells,7174
kvs_bank_spares,timed_endpoints,10724
kvs_bank_spares,wire_length_um,120128
kvs_eco,bench_page_cross_stall_cycles,0
kvs_eco,bench_read_beats_per_1024,1024
kvs_eco,bench_read_latency_cycles,7
kvs_eco,bench_workload_window_end_ns,2263
kvs_eco,bench_workload_window_start_ns,1298
kvs_eco,cell_area_um2,3784.59
kvs_eco,core_area_um2,153108
kvs_eco,die_area_um2,153108
kvs_eco,excepted_endpoints,7752
kvs_eco,exceptions,15
kvs_eco,hold_slack_ns,0.023235
kvs_eco,max_delays_ns,10.943
kvs_eco,period_ns,0.943
kvs_eco,power_mw,270.887
kvs_eco,setup_slack_ns,0.023575
kvs_eco,synth_cells,17673
kvs_eco,timed_endpoints,20636
kvs_eco,wire_length_um,840216
kvs_eco_spares,bench_page_cross_stall_cycles,0
kvs_eco_spares,bench_read_beats_per_1024,1024
kvs_eco_spares,bench_read_latency_cycles,7
kvs_eco_spares,bench_workload_window_end_ns,2263
kvs_eco_spares,bench_workload_window_start_ns,1298
kvs_eco_spares,cell_area_um2,3784.59
kvs_eco_spares,core_area_um2,153108
kvs_eco_spares,die_area_um2,153108
kvs_eco_spares,excepted_endpoints,7752
kvs_eco_spares,exceptions,15
kvs_eco_spares,hold_slack_ns,0.023235
kvs_eco_spares,max_delays_ns,10.943
kvs_eco_spares,period_ns,0.943
kvs_eco_spares,power_mw,270.888
kvs_eco_spares,setup_slack_ns,0.023575
kvs_eco_spares,synth_cells,17673
kvs_eco_spares,timed_endpoints,20636
kvs_eco_spares,wire_length_um,840216
kvs_rev3,bench_page_cross_stall_cycles,0
kvs_rev3,bench_read_beats_per_1024,1024
kvs_rev3,bench_read_latency_cycles,7
kvs_rev3,bench_workload_window_end_ns,2263
kvs_rev3,bench_workload_window_start_ns,1298
kvs_rev3,cell_area_um2,3784.59
kvs_rev3,core_area_um2,153108
kvs_rev3,die_area_um2,153108
kvs_rev3,excepted_endpoints,7766
kvs_rev3,exceptions,15
kvs_rev3,hold_slack_ns,0.022978
kvs_rev3,max_delays_ns,10.943
kvs_rev3,period_ns,0.943
kvs_rev3,power_mw,270.895
kvs_rev3,setup_slack_ns,0.021899
kvs_rev3,synth_cells,17559
kvs_rev3,timed_endpoints,20656
kvs_rev3,wire_length_um,842488
