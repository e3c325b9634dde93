name,figure,value
ucluelet_llc,bench_read_hit_gbps,1.92
ucluelet_llc,bench_read_hit_latency_cycles,7
ucluelet_llc,cell_area_um2,1.56532e+06
ucluelet_llc,core_area_um2,5.74271e+06
ucluelet_llc,die_area_um2,5.9554e+06
ucluelet_llc,excepted_endpoints,1136
ucluelet_llc,exceptions,18
ucluelet_llc,hold_slack_ns,0.02328
ucluelet_llc,max_delays_ns,68.333
ucluelet_llc,period_ns,8.333
ucluelet_llc,power_mw,122.603
ucluelet_llc,setup_slack_ns,0.115335
ucluelet_llc,synth_cells,103299
ucluelet_llc,timed_endpoints,59743
ucluelet_llc,wire_length_um,7.35244e+06
