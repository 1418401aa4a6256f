source [file dirname [info script]]/settings.tcl

# both modes at the slow and fast corners
set fast_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty $slow_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_db $pnr_dir/7_cts.odb
set shift_sdc_file $::env(SHIFT_SDC_FILE)
set_mode func
set_mode shift
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty [list $slow_lib $sram_lib]
  define_scene ${mode}_fast -mode $mode -liberty [list $fast_lib $sram_lib]
}

# the constraints; their port budgets take the mean clock arrival of the wires that are timed when
# they are read, so they are read again on each new set of parasitics. scan_en and test_mode are held
# by case analysis, which leaves the nets behind them without wires to time and out of repair; they are
# freed in the shift mode, which then buffers them and pads hold on the shift paths. The func mode keeps
# its case analysis as sign-off times it: freed there, a path in stage 0's square-root unit read 0.36 ns
# more slack than sign-off's timing on the same files (run R6's routed layout), and repair left it.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc -mode func $::sdc_file
  read_sdc -mode shift $::shift_sdc_file
  set_propagated_clock [all_clocks]
  set_mode shift
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_mode func
}
read_constraints

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_placement_padding -masters $tie_master -left 1 -right 1

# global route; where the tracks can't carry the wires the router routes met3 and met4 at the least
# pitch that their rules allow, and an overflow left after that goes on to detailed routing, whose
# violations the finish stage reports and sign-off's DRC judges
global_route -verbose -congestion_report_file $pnr_dir/8_congestion.rpt
estimate_parasitics -global_routing
read_constraints
report_worst_slack -max
report_worst_slack -min

# antennas first, so that repair sees the diodes; the SRAM inputs carry a gate area in the run-time
# view, so their nets are judged too

repair_antennas $diode_cell -ratio_margin $antenna_margin -diode_only
check_placement

# repair on the global routes, with setup slack kept for the coupling that the crosstalk bound adds
# on the extracted wires, and slew kept for the diodes. With 0.1 ns in hand the first extraction read
# -0.607 ns under the bound, and eight rounds after routing, each rerouting about 2,000 nets, left it
# between -0.08 and -0.83 ns (run X6); with 0.5 ns it read -0.186 ns and two rounds closed it (run X7).
# The rounds keep 0.1 ns: with 0.05 ns they left a port path 0.03 ns short under the bound (run W7).
set setup_margin 0.5
set hold_margin 0.1
set electrical_margin 20
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
fence_port_paths
detailed_placement
global_route -end_incremental
check_placement
check_antennas

# detailed route on the signal layers alone
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $pnr_dir/8_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# timing on extracted wires, slow corner with the maximum rules and fast with the minimum, each
# under the crosstalk bound. The constraints are read again on the coupling as extracted, so the port
# budgets count from the arrivals that sign-off's timing sees; read before extraction, they took a
# reference whose arrival put 0.2 ns more slack on the scan outputs.
proc extract_corners {} {
  extract_layout $::pnr_dir/8_route.def $::pnr_dir/8_route_ {slow max fast min}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      read_spef -corner ${mode}_$corner $::pnr_dir/8_route_$corner.spef
    }
  }
  read_constraints
  foreach mode {func shift} {
    foreach corner {slow fast} {
      read_bound_parasitics ${mode}_$corner $::pnr_dir/8_route_$corner.spef
      report_checks -scenes ${mode}_$corner -path_delay max -format slack_only
      report_checks -scenes ${mode}_$corner -path_delay min -format slack_only
    }
  }
  report_tns
  report_tns -min
}

# databases before extraction, which drops the router's patches
proc save_and_extract {} {
  set ::router_violations [detailed_route_num_drvs]
  set ::antenna_violations [check_antennas -report_file $::pnr_dir/8_antenna.rpt]
  puts "route: $::router_violations router violations, $::antenna_violations antenna violations"
  write_db $::pnr_dir/8_route.odb
  write_def $::pnr_dir/8_route.def
  extract_corners
}

reroute_detours
save_and_extract

# slews and loads as sign-off judges them, on the coupling as extracted; with the coupling doubled,
# slews stayed 4% over their limits through every round and the rounds never stopped (run Y3)
proc electrical_shares {} {
  foreach mode {func shift} {
    foreach corner {slow fast} {
      read_spef -corner ${mode}_$corner $::pnr_dir/8_route_$corner.spef
    }
  }
  set shares [list [sta::max_slew_check_slack_limit] [sta::max_capacitance_check_slack_limit]]
  foreach mode {func shift} {
    foreach corner {slow fast} {
      read_bound_parasitics ${mode}_$corner $::pnr_dir/8_route_$corner.spef
    }
  }
  return $shares
}

# rounds on the extracted wires until slews and loads keep 5% of their limits, for the diodes that
# the router adds
set extracted_share 0.05
for {set round 1} {$round <= 8} {incr round} {
  set setup_slack [sta::worst_slack -max]
  set hold_slack [sta::worst_slack -min]
  lassign [electrical_shares] slew_share load_share
  puts [format "route: setup %.3f ns, hold %.3f ns, slew %.0f%% and load %.0f%% inside their limits" \
    $setup_slack $hold_slack [expr {100 * $slew_share}] [expr {100 * $load_share}]]
  if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_share >= $extracted_share && $load_share >= $extracted_share} {
    break
  }
  puts "route: round $round"
  set setup_margin 0.1
  global_route -start_incremental
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  fence_port_paths
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $pnr_dir/8_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  reroute_detours
  save_and_extract
}
if {$round > 8} {
  puts [format "route: after the last round, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
}
report_clock_skew
report_wire_length -summary
