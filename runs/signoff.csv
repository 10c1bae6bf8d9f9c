name,figure,value
mmse_engine,bench_latency_cycles,27
mmse_engine,bench_slot24_cycles,77195
mmse_engine,cell_area_um2,21978.5
mmse_engine,core_area_um2,64140.6
mmse_engine,die_area_um2,66347.5
mmse_engine,excepted_endpoints,8
mmse_engine,exceptions,5
mmse_engine,hold_slack_ns,0.007263
mmse_engine,max_delays_ns,5.8138
mmse_engine,period_ns,0.8138
mmse_engine,power_mw,105.733
mmse_engine,setup_slack_ns,0.013161
mmse_engine,synth_cells,125567
mmse_engine,timed_endpoints,119976
mmse_engine,wire_length_um,1.12048e+06
