name,figure,value
osrad,bench_busy_from_ns,1340
osrad,bench_busy_to_ns,1.40027e+06
osrad,bench_latency_cycles,80
osrad,bench_trip_cycles,132646
osrad,cell_area_um2,778619
osrad,core_area_um2,4.80078e+06
osrad,die_area_um2,4.89589e+06
osrad,excepted_endpoints,1152
osrad,exceptions,10
osrad,hold_slack_ns,0.156875
osrad,max_delays_ns,15
osrad,period_ns,10
osrad,power_mw,283.573
osrad,setup_slack_ns,0.871775
osrad,synth_cells,68611
osrad,timed_endpoints,49008
osrad,wire_length_um,2.86881e+06
osrad_eco1,bench_busy_from_ns,1340
osrad_eco1,bench_busy_to_ns,1.40027e+06
osrad_eco1,bench_latency_cycles,80
osrad_eco1,bench_trip_cycles,132646
osrad_eco1,cell_area_um2,779196
osrad_eco1,core_area_um2,4.80078e+06
osrad_eco1,die_area_um2,4.89589e+06
osrad_eco1,eco_cells_added_or_moved,214
osrad_eco1,excepted_endpoints,1152
osrad_eco1,exceptions,10
osrad_eco1,hold_slack_ns,0.152196
osrad_eco1,max_delays_ns,15
osrad_eco1,period_ns,10
osrad_eco1,power_mw,283.681
osrad_eco1,setup_slack_ns,0.581476
osrad_eco1,synth_cells,68562
osrad_eco1,timed_endpoints,49016
osrad_eco1,wire_length_um,2.87304e+06
osrad_revb,bench_busy_from_ns,1340
osrad_revb,bench_busy_to_ns,1.40027e+06
osrad_revb,bench_latency_cycles,80
osrad_revb,bench_trip_cycles,132646
osrad_revb,cell_area_um2,781755
osrad_revb,core_area_um2,4.80078e+06
osrad_revb,die_area_um2,4.89589e+06
osrad_revb,eco_cells_added_or_moved,233
osrad_revb,excepted_endpoints,1156
osrad_revb,exceptions,10
osrad_revb,hold_slack_ns,0.152196
osrad_revb,max_delays_ns,15
osrad_revb,period_ns,10
osrad_revb,power_mw,284.493
osrad_revb,setup_slack_ns,0.581374
osrad_revb,synth_cells,68732
osrad_revb,timed_endpoints,49045
osrad_revb,wire_length_um,2.91807e+06
