source [file dirname [info script]]/settings.tcl

# both modes at the slow and fast corners
set fast_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty $slow_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_db $pnr_dir/6_place.odb
set shift_sdc_file $::env(SHIFT_SDC_FILE)
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty [list $slow_lib $sram_lib]
  define_scene ${mode}_fast -mode $mode -liberty [list $fast_lib $sram_lib]
}
set_dont_use $::env(DONT_USE_CELLS)

# clock trunks that stay in the band between the macro rows at double spacing; the nets at the
# registers and those into the macro rows, the SRAM clock nets among them, keep the default rule,
# since ruled nets into the channels left the north row's cut 3.6% of its tracks free (run W5). The
# trunks stay off met1 and are timed on met2 and met3 wire.
create_ndr -name clock_trunk -spacing *2
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_wire_rc -clock -layers {met3 met2}

# one tree a clock, the SRAM clock pins balanced against the registers behind the same gate
set clock_max_skew 0.15
set_placement_padding -masters $tie_master -left 1 -right 1
clock_tree_synthesis -max_skew $clock_max_skew -apply_ndr none
report_cts

set block [ord::get_db_block]
set core [$block getCoreArea]
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
      set band_high [expr {min($band_high, [$box yMin])}]
    } else {
      set band_low [expr {max($band_low, [$box yMax])}]
    }
  }
}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set default_rule 0
  foreach iterm [$net getITerms] {
    set y [lindex [[$iterm getInst] getLocation] 1]
    if {([$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]) || $y < $band_low || $y >= $band_high} {
      set default_rule 1
      break
    }
  }
  if {!$default_rule} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "cts: $trunks clock trunks at double spacing"

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
set_propagated_clock [all_clocks]

# scan_en and test_mode are held by case analysis in both modes, which leaves the nets behind them
# without wires to time and out of repair; they are freed for the layout, which then buffers them and
# pads hold on the shift paths in either mode
foreach mode {shift func} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# repair after the tree
set setup_margin 0.0
set hold_margin 0.15
set electrical_margin 20
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
fence_port_paths
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $pnr_dir/7_cts.odb
write_def $pnr_dir/7_cts.def
