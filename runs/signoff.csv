name,figure,value
osrad,bench_busy_from_ns,1340
osrad,bench_busy_to_ns,1.40027e+06
osrad,bench_latency_cycles,80
osrad,bench_trip_cycles,132646
osrad,cell_area_um2,741992
osrad,core_area_um2,4.80078e+06
osrad,die_area_um2,4.89589e+06
osrad,excepted_endpoints,1144
osrad,exceptions,10
osrad,hold_slack_ns,0.106082
osrad,max_delays_ns,15
osrad,period_ns,10
osrad,power_mw,278.021
osrad,setup_slack_ns,0.415839
osrad,synth_cells,68611
osrad,timed_endpoints,49004
osrad,wire_length_um,2.87623e+06
osrad_eco1,bench_busy_from_ns,1340
osrad_eco1,bench_busy_to_ns,1.40027e+06
osrad_eco1,bench_latency_cycles,80
osrad_eco1,bench_trip_cycles,132646
osrad_eco1,cell_area_um2,742617
osrad_eco1,core_area_um2,4.80078e+06
osrad_eco1,die_area_um2,4.89589e+06
osrad_eco1,eco_cells_added_or_moved,215
osrad_eco1,excepted_endpoints,1144
osrad_eco1,exceptions,10
osrad_eco1,hold_slack_ns,0.106082
osrad_eco1,max_delays_ns,15
osrad_eco1,period_ns,10
osrad_eco1,power_mw,278.112
osrad_eco1,setup_slack_ns,0.415951
osrad_eco1,synth_cells,68562
osrad_eco1,timed_endpoints,49012
osrad_eco1,wire_length_um,2.87985e+06
osrad_revb,bench_busy_from_ns,1340
osrad_revb,bench_busy_to_ns,1.40027e+06
osrad_revb,bench_latency_cycles,80
osrad_revb,bench_trip_cycles,132646
osrad_revb,cell_area_um2,745182
osrad_revb,core_area_um2,4.80078e+06
osrad_revb,die_area_um2,4.89589e+06
osrad_revb,eco_cells_added_or_moved,242
osrad_revb,excepted_endpoints,1148
osrad_revb,exceptions,10
osrad_revb,hold_slack_ns,0.104394
osrad_revb,max_delays_ns,15
osrad_revb,period_ns,10
osrad_revb,power_mw,278.902
osrad_revb,setup_slack_ns,0.415952
osrad_revb,synth_cells,68732
osrad_revb,timed_endpoints,49041
osrad_revb,wire_length_um,2.91909e+06
