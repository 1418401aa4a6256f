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

# clock trunks keep the adjacent track free on each side on every layer that they use: met1 (0.34 um
# tracks, 0.20 um between default wires), met2 (0.46, 0.32), and met3 and met4 on the floorplan's 0.615
# um tracks (0.315), which at the LEF's pitches of 0.68 and 0.92 um would leave 0.38 and 0.62. Twice the
# least spacing freed nothing on met2 (run R11). Wider met3 and met4 lower the long trunks' resistance
# and take no more tracks.
create_ndr -name clock_trunk -spacing {met1 0.21 met2 0.33 met3 0.39 met4 0.63} \
  -width {met1 0.14 met2 0.14 met3 0.42 met4 0.42}
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_wire_rc -clock -layers {met3 met2}

# one tree a clock, the SRAM clock pins balanced against the registers behind the same gate
set clock_max_skew 0.15
set_placement_padding -masters $tie_master -left 1 -right 1
clock_tree_synthesis -max_skew $clock_max_skew -apply_ndr none
report_cts

# each SRAM clock pin's driver stands at the pin, so that the long wire to it is a trunk and the net
# into the macro is a stub; the tree left them up to 250 um from the pin along the band or the channel
# (run R11)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set driver {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    lassign [$iterm getAvgXY] found x y
    set width [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]
    if {$y <= [$box yMin] + $dbu} {
      set y [expr {[$box yMin] - round($macro_halo_y * $dbu) - $height}]
      set x [expr {$x - $width / 2}]
    } elseif {$y >= [$box yMax] - $dbu} {
      set y [expr {[$box yMax] + round($macro_halo_y * $dbu)}]
      set x [expr {$x - $width / 2}]
    } elseif {$x <= [$box xMin] + $dbu} {
      set x [expr {[$box xMin] - round($macro_halo_x * $dbu) - $width}]
      set y [expr {$y - $height / 2}]
    } else {
      set x [expr {[$box xMax] + round($macro_halo_x * $dbu)}]
      set y [expr {$y - $height / 2}]
    }
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    incr moved
  }
}
puts "cts: $moved SRAM clock drivers moved to their pins"
detailed_placement

set core [$block getCoreArea]
set band_high [$core yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}

# the rule goes to every clock net that drives no register or macro, but for those into the north row,
# whose cut keeps too few tracks free for them: with the rule on every trunk it kept 3.6% after the tree
# (run X4), and with it on the north row's SRAM clock feeds revision B's layout kept 4.8% (run W19)
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set default_rule 0
  foreach iterm [$net getITerms] {
    set y [lindex [[$iterm getInst] getLocation] 1]
    if {([$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]) || $y >= $band_high} {
      set default_rule 1
      break
    }
  }
  if {!$default_rule} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "cts: $trunks clock trunks under the clock rule"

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
