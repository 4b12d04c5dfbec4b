name,figure,value
afb,bench_lane_load_pct,43.75
afb,bench_router_latency_cycles,4
afb,cell_area_um2,979789
afb,core_area_um2,2.21993e+06
afb,die_area_um2,2.29527e+06
afb,excepted_endpoints,322
afb,exceptions,15
afb,hold_slack_ns,0.027329
afb,max_delays_ns,7.142
afb,period_ns,7.142
afb,power_mw,56.4357
afb,setup_slack_ns,0.371314
afb,synth_cells,41771
afb,timed_endpoints,43173
afb,wire_length_um,3.39829e+06
afb_b,bench_lane_load_pct,43.75
afb_b,bench_router_latency_cycles,4
afb_b,cell_area_um2,971038
afb_b,core_area_um2,2.21993e+06
afb_b,die_area_um2,2.29527e+06
afb_b,excepted_endpoints,322
afb_b,exceptions,15
afb_b,hold_slack_ns,0.053998
afb_b,max_delays_ns,7.142
afb_b,period_ns,7.142
afb_b,power_mw,56.5532
afb_b,setup_slack_ns,0.30711
afb_b,synth_cells,53670
afb_b,timed_endpoints,43173
afb_b,wire_length_um,3.39831e+06
