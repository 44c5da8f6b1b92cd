name,figure,value
natoma_bdm,bench_idle_end_ns,41174.7
natoma_bdm,bench_idle_start_ns,1174.7
natoma_bdm,bench_symbol_rate_mixed_msps,13.57
natoma_bdm,bench_symbol_rate_msps,16.63
natoma_bdm,cell_area_um2,1.10695e+06
natoma_bdm,core_area_um2,3.33209e+06
natoma_bdm,die_area_um2,3.382e+06
natoma_bdm,excepted_endpoints,84
natoma_bdm,exceptions,18
natoma_bdm,hold_slack_ns,0.033284
natoma_bdm,max_delays_ns,10.5
natoma_bdm,period_ns,7.5
natoma_bdm,power_mw,74.7704
natoma_bdm,setup_slack_ns,0.073593
natoma_bdm,synth_cells,65488
natoma_bdm,timed_endpoints,26582
natoma_bdm,wire_length_um,4.50338e+06
natoma_bdm_eco1,bench_idle_end_ns,41174.7
natoma_bdm_eco1,bench_idle_start_ns,1174.7
natoma_bdm_eco1,bench_symbol_rate_mixed_msps,13.57
natoma_bdm_eco1,bench_symbol_rate_msps,16.63
natoma_bdm_eco1,cell_area_um2,1.11141e+06
natoma_bdm_eco1,core_area_um2,3.33209e+06
natoma_bdm_eco1,die_area_um2,3.382e+06
natoma_bdm_eco1,excepted_endpoints,94
natoma_bdm_eco1,exceptions,18
natoma_bdm_eco1,hold_slack_ns,0.051213
natoma_bdm_eco1,max_delays_ns,10.5
natoma_bdm_eco1,period_ns,7.5
natoma_bdm_eco1,power_mw,74.5823
natoma_bdm_eco1,setup_slack_ns,0.247876
natoma_bdm_eco1,synth_cells,65498
natoma_bdm_eco1,timed_endpoints,26612
natoma_bdm_eco1,wire_length_um,4.67899e+06
