name,figure,value
ucluelet_llc,bench_read_hit_gbps,1.92
ucluelet_llc,bench_read_hit_latency_cycles,7
ucluelet_llc,cell_area_um2,1.46846e+06
ucluelet_llc,core_area_um2,5.74552e+06
ucluelet_llc,die_area_um2,5.96231e+06
ucluelet_llc,excepted_endpoints,1142
ucluelet_llc,exceptions,18
ucluelet_llc,hold_slack_ns,0.029798
ucluelet_llc,max_delays_ns,68.333
ucluelet_llc,period_ns,8.333
ucluelet_llc,power_mw,116.613
ucluelet_llc,setup_slack_ns,-1.06463
ucluelet_llc,synth_cells,103913
ucluelet_llc,timed_endpoints,59556
ucluelet_llc,wire_length_um,7.17761e+06
