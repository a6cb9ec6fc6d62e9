name,figure,value
gather_engine,bench_gbps,522.4
gather_engine,bench_gbps_short,261.2
gather_engine,bench_latency_cycles,5
gather_engine,cell_area_um2,16269.2
gather_engine,core_area_um2,45853.5
gather_engine,die_area_um2,46810
gather_engine,excepted_endpoints,308
gather_engine,exceptions,18
gather_engine,hold_slack_ns,0.004796
gather_engine,max_delays_ns,10.98
gather_engine,period_ns,0.98
gather_engine,power_mw,188.177
gather_engine,setup_slack_ns,0.019527
gather_engine,synth_cells,102732
gather_engine,timed_endpoints,53818
gather_engine,wire_length_um,1.04111e+06
gather_engine_eco,bench_gbps,544.7
gather_engine_eco,bench_gbps_short,272.3
gather_engine_eco,bench_latency_cycles,5
gather_engine_eco,cell_area_um2,15954.7
gather_engine_eco,core_area_um2,45853.5
gather_engine_eco,die_area_um2,46810
gather_engine_eco,excepted_endpoints,308
gather_engine_eco,exceptions,18
gather_engine_eco,hold_slack_ns,0.005011
gather_engine_eco,max_delays_ns,10.94
gather_engine_eco,period_ns,0.94
gather_engine_eco,power_mw,193.443
gather_engine_eco,setup_slack_ns,0.010375
gather_engine_eco,synth_cells,115013
gather_engine_eco,timed_endpoints,52596
gather_engine_eco,touched_pct,0.0999887
gather_engine_eco,wire_length_um,1.03312e+06
