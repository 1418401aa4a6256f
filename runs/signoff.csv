name,figure,value
osrad,bench_busy_from_ns,1340
osrad,bench_busy_to_ns,1.40027e+06
osrad,bench_latency_cycles,80
osrad,bench_trip_cycles,132646
osrad,cell_area_um2,783222
osrad,core_area_um2,4.79832e+06
osrad,die_area_um2,4.89339e+06
osrad,excepted_endpoints,1148
osrad,exceptions,10
osrad,hold_slack_ns,0.159282
osrad,max_delays_ns,15
osrad,period_ns,10
osrad,power_mw,284.345
osrad,setup_slack_ns,0.622453
osrad,synth_cells,68496
osrad,timed_endpoints,49006
osrad,wire_length_um,2.90357e+06
osrad_eco1,bench_busy_from_ns,1340
osrad_eco1,bench_busy_to_ns,1.40027e+06
osrad_eco1,bench_latency_cycles,80
osrad_eco1,bench_trip_cycles,132646
osrad_eco1,cell_area_um2,783812
osrad_eco1,core_area_um2,4.79832e+06
osrad_eco1,die_area_um2,4.89339e+06
osrad_eco1,eco_cells_added_or_moved,212
osrad_eco1,excepted_endpoints,1148
osrad_eco1,exceptions,10
osrad_eco1,hold_slack_ns,0.159282
osrad_eco1,max_delays_ns,15
osrad_eco1,period_ns,10
osrad_eco1,power_mw,284.447
osrad_eco1,setup_slack_ns,0.547454
osrad_eco1,synth_cells,68418
osrad_eco1,timed_endpoints,49014
osrad_eco1,wire_length_um,2.90781e+06
osrad_revb,bench_busy_from_ns,1340
osrad_revb,bench_busy_to_ns,1.40027e+06
osrad_revb,bench_latency_cycles,80
osrad_revb,bench_trip_cycles,132646
osrad_revb,cell_area_um2,786257
osrad_revb,core_area_um2,4.79832e+06
osrad_revb,die_area_um2,4.89339e+06
osrad_revb,eco_cells_added_or_moved,216
osrad_revb,excepted_endpoints,1152
osrad_revb,exceptions,10
osrad_revb,hold_slack_ns,0.159302
osrad_revb,max_delays_ns,15
osrad_revb,period_ns,10
osrad_revb,power_mw,285.24
osrad_revb,setup_slack_ns,0.547738
osrad_revb,synth_cells,68930
osrad_revb,timed_endpoints,49043
osrad_revb,wire_length_um,2.94871e+06
