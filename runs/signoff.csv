name,figure,value
clary_bdm,bench_burst_interval_cycles,4608
clary_bdm,bench_latency_cycles,2214
clary_bdm,cell_area_um2,776400
clary_bdm,core_area_um2,2.77572e+06
clary_bdm,die_area_um2,5.90004e+06
clary_bdm,excepted_endpoints,8796
clary_bdm,exceptions,19
clary_bdm,hold_slack_ns,0.065988
clary_bdm,max_delays_ns,10
clary_bdm,period_ns,10
clary_bdm,power_mw,68.3344
clary_bdm,setup_slack_ns,0.977806
clary_bdm,synth_cells,53030
clary_bdm,timed_endpoints,38003
clary_bdm,wire_length_um,2.46994e+06
