name,figure,value
gather_engine,bench_gbps,522.4
gather_engine,bench_gbps_short,261.2
gather_engine,bench_latency_cycles,5
gather_engine,cell_area_um2,16268.5
gather_engine,core_area_um2,45853.5
gather_engine,die_area_um2,46810
gather_engine,excepted_endpoints,308
gather_engine,exceptions,18
gather_engine,hold_slack_ns,0.004728
gather_engine,max_delays_ns,10.98
gather_engine,period_ns,0.98
gather_engine,power_mw,188.184
gather_engine,setup_slack_ns,0.022354
gather_engine,synth_cells,102732
gather_engine,timed_endpoints,53818
gather_engine,wire_length_um,1.0411e+06
gather_engine_eco,bench_gbps,544.7
gather_engine_eco,bench_gbps_short,272.3
gather_engine_eco,bench_latency_cycles,5
gather_engine_eco,cell_area_um2,16268.5
gather_engine_eco,core_area_um2,45853.5
gather_engine_eco,die_area_um2,46810
gather_engine_eco,excepted_endpoints,308
gather_engine_eco,exceptions,18
gather_engine_eco,hold_slack_ns,0.004339
gather_engine_eco,max_delays_ns,10.94
gather_engine_eco,period_ns,0.94
gather_engine_eco,power_mw,193.662
gather_engine_eco,setup_slack_ns,0.00127
gather_engine_eco,synth_cells,117803
gather_engine_eco,timed_endpoints,53818
gather_engine_eco,touched_pct,0.126482
gather_engine_eco,wire_length_um,1.0411e+06
