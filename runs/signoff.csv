name,figure,value
clary_bdm,bench_burst_interval_cycles,6656
clary_bdm,bench_latency_cycles,4261
clary_bdm,cell_area_um2,639224
clary_bdm,core_area_um2,2.45029e+06
clary_bdm,die_area_um2,5.41493e+06
clary_bdm,excepted_endpoints,7666
clary_bdm,exceptions,19
clary_bdm,hold_slack_ns,0.051483
clary_bdm,max_delays_ns,10
clary_bdm,period_ns,10
clary_bdm,power_mw,51.2383
clary_bdm,setup_slack_ns,0.12269
clary_bdm,synth_cells,42993
clary_bdm,timed_endpoints,32453
clary_bdm,wire_length_um,2.35273e+06
