name,figure,value
mmse_engine,bench_latency_cycles,27
mmse_engine,bench_slot24_cycles,78537
mmse_engine,cell_area_um2,15156
mmse_engine,core_area_um2,64140.6
mmse_engine,die_area_um2,66347.5
mmse_engine,excepted_endpoints,8
mmse_engine,exceptions,6
mmse_engine,hold_slack_ns,0.010044
mmse_engine,max_delays_ns,5.8138
mmse_engine,period_ns,0.8138
mmse_engine,power_mw,85.8953
mmse_engine,setup_slack_ns,0.021531
mmse_engine,synth_cells,87290
mmse_engine,timed_endpoints,72816
mmse_engine,wire_length_um,820673
