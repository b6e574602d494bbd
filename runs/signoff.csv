name,figure,value
clary_bdm,bench_burst_interval_cycles,6656
clary_bdm,bench_latency_cycles,4261
clary_bdm,cell_area_um2,655802
clary_bdm,core_area_um2,2.47118e+06
clary_bdm,die_area_um2,5.45222e+06
clary_bdm,excepted_endpoints,9366
clary_bdm,exceptions,31
clary_bdm,hold_slack_ns,0.046564
clary_bdm,max_delays_ns,10
clary_bdm,period_ns,10
clary_bdm,power_mw,51.779
clary_bdm,setup_slack_ns,0.538903
clary_bdm,synth_cells,42561
clary_bdm,timed_endpoints,43893
clary_bdm,wire_length_um,2.4089e+06
clary_bdm_eco,bench_burst_interval_cycles,6656
clary_bdm_eco,bench_latency_cycles,4261
clary_bdm_eco,cell_area_um2,655802
clary_bdm_eco,core_area_um2,2.47118e+06
clary_bdm_eco,die_area_um2,5.45222e+06
clary_bdm_eco,excepted_endpoints,9366
clary_bdm_eco,exceptions,31
clary_bdm_eco,hold_slack_ns,0.046467
clary_bdm_eco,max_delays_ns,10
clary_bdm_eco,period_ns,10
clary_bdm_eco,power_mw,51.7792
clary_bdm_eco,setup_slack_ns,0.538903
clary_bdm_eco,synth_cells,42546
clary_bdm_eco,timed_endpoints,43893
clary_bdm_eco,wire_length_um,2.40938e+06
