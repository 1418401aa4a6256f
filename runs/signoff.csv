name,figure,value
osrad,bench_busy_from_ns,1340
osrad,bench_busy_to_ns,1.40027e+06
osrad,bench_latency_cycles,80
osrad,bench_trip_cycles,132646
osrad,cell_area_um2,737677
osrad,core_area_um2,4.80078e+06
osrad,die_area_um2,4.89589e+06
osrad,excepted_endpoints,1144
osrad,exceptions,10
osrad,hold_slack_ns,0.137562
osrad,max_delays_ns,15
osrad,period_ns,10
osrad,power_mw,277.031
osrad,setup_slack_ns,0.153229
osrad,synth_cells,68611
osrad,timed_endpoints,49004
osrad,wire_length_um,2.90037e+06
osrad_eco1,bench_busy_from_ns,1340
osrad_eco1,bench_busy_to_ns,1.40027e+06
osrad_eco1,bench_latency_cycles,80
osrad_eco1,bench_trip_cycles,132646
osrad_eco1,cell_area_um2,738427
osrad_eco1,core_area_um2,4.80078e+06
osrad_eco1,die_area_um2,4.89589e+06
osrad_eco1,eco_cells_added_or_moved,218
osrad_eco1,excepted_endpoints,1144
osrad_eco1,exceptions,10
osrad_eco1,hold_slack_ns,0.136561
osrad_eco1,max_delays_ns,15
osrad_eco1,period_ns,10
osrad_eco1,setup_slack_ns,0.153229
osrad_eco1,synth_cells,68562
osrad_eco1,timed_endpoints,49012
osrad_eco1,wire_length_um,2.90956e+06
