name,figure,value
natoma_bdm,bench_idle_end_ns,41129.7
natoma_bdm,bench_idle_start_ns,1129.7
natoma_bdm,bench_symbol_rate_mixed_msps,21.78
natoma_bdm,bench_symbol_rate_msps,33.27
natoma_bdm,cell_area_um2,1.30662e+06
natoma_bdm,core_area_um2,3.73956e+06
natoma_bdm,die_area_um2,3.78959e+06
natoma_bdm,excepted_endpoints,94
natoma_bdm,exceptions,18
natoma_bdm,hold_slack_ns,0.054463
natoma_bdm,max_delays_ns,20.5
natoma_bdm,period_ns,7.5
natoma_bdm,power_mw,92.1148
natoma_bdm,setup_slack_ns,-0.635916
natoma_bdm,synth_cells,83542
natoma_bdm,timed_endpoints,24900
natoma_bdm,wire_length_um,5.37764e+06
