source [file dirname [info script]]/settings.tcl

# both modes at the slow and fast corners, typical for the reports
set fast_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $slow_lib
read_liberty $fast_lib
read_liberty $typical_lib
read_liberty $sram_lib
read_db $pnr_dir/8_route.odb
set shift_sdc_file $::env(SHIFT_SDC_FILE)
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty [list $slow_lib $sram_lib]
  define_scene ${mode}_fast -mode $mode -liberty [list $fast_lib $sram_lib]
}
define_scene func_typical -mode func -liberty [list $typical_lib $sram_lib]
set_propagated_clock [all_clocks]

# scan_en and test_mode are freed as in the earlier stages, so that the nets behind them are checked too
foreach mode {shift func} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}

set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# fill cells only, since decap cells placed after routing can break spacing to the wires
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
filler_placement $fill_cells
global_connect
check_placement

# layout checks
set block [ord::get_db_block]
set antenna_violations [check_antennas -report_file $final_dir/antenna.rpt]
drt::check_drc -output_file $final_dir/drc.rpt
set router_violations 0
set markers [$block findMarkerCategory DRC]
if {$markers ne "NULL"} {
  set router_violations [$markers getMarkerCount]
}
foreach net {VPWR VGND} {
  check_power_grid -net $net
}
report_floating_nets -verbose

# databases first, because extraction drops the router's patches
write_db $final_dir/osrad.odb
write_def $final_dir/osrad.def
write_verilog -include_pwr_gnd $final_dir/osrad_fill.v
write_verilog -remove_cells [concat $fill_cells $tap_master] $final_dir/osrad.v

# extracted timing; the typical corner gives the clock slew
extract_layout $final_dir/osrad.def $final_dir/osrad_ {slow max typical nom fast min}
foreach scene {func_slow func_fast shift_slow shift_fast func_typical} {
  read_spef -corner $scene $final_dir/osrad_[lindex [split $scene _] 1].spef
}

report_design_area
report_wire_length -summary
report_clock_skew
report_clock_latency
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -scenes $scene -path_delay max -format slack_only
  report_checks -scenes $scene -path_delay min -format slack_only
}
report_tns
report_tns -min
set scenes {func_slow func_fast shift_slow shift_fast}
report_check_types -scenes $scenes -violators > $final_dir/violators.rpt
report_checks -scenes $scenes -path_delay max -group_path_count 20 -sort_by_slack -format end > $final_dir/setup_endpoints.rpt
report_checks -scenes $scenes -path_delay min -group_path_count 20 -sort_by_slack -format end > $final_dir/hold_endpoints.rpt
report_checks -scenes $scenes -path_delay max -group_path_count 5 -fields {fanout cap slew} > $final_dir/setup_paths.rpt
report_checks -scenes $scenes -path_delay min -group_path_count 5 -fields {fanout cap slew} > $final_dir/hold_paths.rpt

set report [open $final_dir/summary.rpt w]
puts $report "router violations $router_violations"
puts $report "antenna violations $antenna_violations"
puts $report [format "setup slack %.3f ns" [sta::worst_slack -max]]
puts $report [format "hold slack %.3f ns" [sta::worst_slack -min]]
puts $report "slew violations [sta::max_slew_violation_count]"
puts $report "capacitance violations [sta::max_capacitance_violation_count]"
puts $report "fanout violations [sta::max_fanout_violation_count]"
close $report
puts "finish: $router_violations router violations, $antenna_violations antenna violations"
