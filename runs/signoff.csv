name,figure,value
ucluelet_llc,bench_read_hit_gbps,1.92
ucluelet_llc,bench_read_hit_latency_cycles,7
ucluelet_llc,cell_area_um2,1.5712e+06
ucluelet_llc,core_area_um2,5.74271e+06
ucluelet_llc,die_area_um2,5.95677e+06
ucluelet_llc,excepted_endpoints,1138
ucluelet_llc,exceptions,18
ucluelet_llc,hold_slack_ns,0.017457
ucluelet_llc,max_delays_ns,68.333
ucluelet_llc,period_ns,8.333
ucluelet_llc,power_mw,123.208
ucluelet_llc,setup_slack_ns,0.096709
ucluelet_llc,synth_cells,103446
ucluelet_llc,timed_endpoints,59817
ucluelet_llc,wire_length_um,7.43715e+06
ucluelet_llc_eco1,bench_read_hit_gbps,1.92
ucluelet_llc_eco1,bench_read_hit_latency_cycles,7
ucluelet_llc_eco1,cell_area_um2,1.59819e+06
ucluelet_llc_eco1,core_area_um2,5.74271e+06
ucluelet_llc_eco1,die_area_um2,5.95677e+06
ucluelet_llc_eco1,eco_cells_added_or_moved,2733
ucluelet_llc_eco1,excepted_endpoints,1138
ucluelet_llc_eco1,exceptions,18
ucluelet_llc_eco1,hold_slack_ns,0.03524
ucluelet_llc_eco1,max_delays_ns,68.333
ucluelet_llc_eco1,period_ns,8.333
ucluelet_llc_eco1,power_mw,125.046
ucluelet_llc_eco1,setup_slack_ns,-0.738771
ucluelet_llc_eco1,synth_cells,104523
ucluelet_llc_eco1,timed_endpoints,60159
ucluelet_llc_eco1,wire_length_um,7.7593e+06
ucluelet_llc_eco2,bench_read_hit_gbps,1.92
ucluelet_llc_eco2,bench_read_hit_latency_cycles,7
ucluelet_llc_eco2,cell_area_um2,1.60258e+06
ucluelet_llc_eco2,core_area_um2,5.74271e+06
ucluelet_llc_eco2,die_area_um2,5.95677e+06
ucluelet_llc_eco2,eco_cells_added_or_moved,241
ucluelet_llc_eco2,excepted_endpoints,1154
ucluelet_llc_eco2,exceptions,18
ucluelet_llc_eco2,hold_slack_ns,0.051194
ucluelet_llc_eco2,max_delays_ns,68.333
ucluelet_llc_eco2,period_ns,8.333
ucluelet_llc_eco2,power_mw,125.244
ucluelet_llc_eco2,setup_slack_ns,-0.683105
ucluelet_llc_eco2,synth_cells,104899
ucluelet_llc_eco2,timed_endpoints,60255
ucluelet_llc_eco2,wire_length_um,7.81912e+06
