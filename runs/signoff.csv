name,figure,value
acq_top,bench_dwell_turnaround,1186
acq_top,bench_pointing_latency,19
acq_top,bench_search_cycles,2560
acq_top,cell_area_um2,1.18235e+06
acq_top,core_area_um2,2.61775e+06
acq_top,die_area_um2,2.7095e+06
acq_top,excepted_endpoints,6322
acq_top,exceptions,12
acq_top,hold_slack_ns,0.04524
acq_top,max_delays_ns,77.299
acq_top,period_ns,7.299
acq_top,power_mw,83.2895
acq_top,setup_slack_ns,0.418087
acq_top,synth_cells,51112
acq_top,timed_endpoints,38495
acq_top,wire_length_um,3.26063e+06
acq_top_eco_a,bench_dwell_turnaround,1444
acq_top_eco_a,bench_pointing_latency,19
acq_top_eco_a,bench_search_cycles,2560
acq_top_eco_a,cell_area_um2,1.18501e+06
acq_top_eco_a,core_area_um2,2.61775e+06
acq_top_eco_a,die_area_um2,2.7095e+06
acq_top_eco_a,excepted_endpoints,6340
acq_top_eco_a,exceptions,12
acq_top_eco_a,hold_slack_ns,0.043163
acq_top_eco_a,max_delays_ns,77.299
acq_top_eco_a,period_ns,7.299
acq_top_eco_a,power_mw,83.0226
acq_top_eco_a,setup_slack_ns,0.209013
acq_top_eco_a,synth_cells,51210
acq_top_eco_a,timed_endpoints,38549
acq_top_eco_a,wire_length_um,3.28716e+06
acq_top_eco_ab,bench_dwell_turnaround,1444
acq_top_eco_ab,bench_pointing_latency,19
acq_top_eco_ab,bench_search_cycles,2560
acq_top_eco_ab,cell_area_um2,1.18598e+06
acq_top_eco_ab,core_area_um2,2.61775e+06
acq_top_eco_ab,die_area_um2,2.7095e+06
acq_top_eco_ab,excepted_endpoints,6340
acq_top_eco_ab,exceptions,12
acq_top_eco_ab,hold_slack_ns,0.043163
acq_top_eco_ab,max_delays_ns,77.299
acq_top_eco_ab,period_ns,7.299
acq_top_eco_ab,power_mw,83.1369
acq_top_eco_ab,setup_slack_ns,0.209013
acq_top_eco_ab,synth_cells,51252
acq_top_eco_ab,timed_endpoints,38549
acq_top_eco_ab,wire_length_um,3.30024e+06
