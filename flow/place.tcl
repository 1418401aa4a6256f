source [file dirname [info script]]/settings.tcl

read_db $pnr_dir/5_chains.odb
load_views
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# wires and layers
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $::env(DONT_USE_CELLS)

# the read data capture registers sit at the macros' read data pins, since the read data arrives half a
# period late and has no time for wire; they hold still through global placement
set capture_registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match dout1* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach load [$net getITerms] {
      set register [$load getInst]
      if {![$load isInputSignal] || [$register findITerm SCD] eq "NULL"} {
        continue
      }
      set width [[$register getMaster] getWidth]
      set step [expr {round(($macro_halo_x + 1) * $dbu)}]
      if {[$pin xMin] - [$outline xMin] < [$outline xMax] - [$pin xMax]} {
        set x [expr {[$outline xMin] - $step - $width}]
      } else {
        set x [expr {[$outline xMax] + $step}]
      }
      $register setLocation $x $y
      $register setPlacementStatus FIRM
      lappend capture_registers $register
    }
  }
}
puts "[llength $capture_registers] read data capture registers at their pins"

# global placement
global_placement -timing_driven -routability_driven -density $place_density
foreach register $capture_registers {
  $register setPlacementStatus PLACED
}

# the channels' partial blockages only steer the global placement, and taps stand under them
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# spare cells for the engineering changes, beside the logic they may patch
set tie_cell [[ord::get_db] findMaster $tie_master]
foreach {site pattern} $spare_sites {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "spare site $site: no instance matches $pattern"
  }
  set x [expr {round($x / $count)}]
  set y [expr {round($y / $count)}]
  set tie [odb::dbInst_create $block $tie_cell spare_${site}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $block spare_${site}_low]
  [$tie findITerm LO] connect $low
  set index 0
  foreach {master number} $spare_cells {
    for {set i 0} {$i < $number} {incr i} {
      set spare [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${site}_$index]
      $spare setLocation $x $y
      $spare setPlacementStatus PLACED
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      set_dont_touch [get_cells spare_${site}_$index]
      incr index
    }
  }
  set_dont_touch [get_nets spare_${site}_low]
  puts [format "spare cells: %d at %s (%.1f %.1f), beside %d instances" $index $site \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $count]
}
global_connect

# a buffer at every port, which keeps the port registers' pins off the outside nets
buffer_ports -inputs -outputs

# later repairs removed ring_rst_n's port buffer in run S2, so each reset port gets a buffer of its own
# that no repair may take out
foreach port {rst_n ring_rst_n} {
  set loads [[[$block findBTerm $port] getNet] getITerms]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match sky130_fd_sc_hd__buf_* [[$buffer getMaster] getName]]} {
    set buffer [insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__buf_2 -buffer_name ${port}_port \
      -net_name ${port}_port]
  }
  set_dont_touch [get_cells [$buffer getName]]
}

# each ring port register meets the band through a buffer at the mouth of its own channel. Without
# it, repair buffered these nets on their straight line to the ring logic, which crosses the macro
# beside the channel, so the buffers landed in the north centre channel and the router followed them
# there through a channel already at its limit (run L6).
set core [$block getCoreArea]
set band_y1 [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] > ([$core yMin] + [$core yMax]) / 2} {
    set band_y1 [expr {min($band_y1, [[$inst getBBox] yMin])}]
  }
}
set mouth_buffers 0
foreach direction {in out} {
  foreach group [$block getGroups] {
    if {[$group getName] eq "ring_${direction}_ports"} {
      break
    }
  }
  foreach region [$block getRegions] {
    if {[$region getName] eq "ring_${direction}_ports"} {
      set fence [lindex [$region getBoundaries] 0]
    }
  }
  set x [expr {([$fence xMin] + [$fence xMax]) / 2.0 / $dbu}]
  set y [expr {$band_y1 / double($dbu) - $mouth_buffer_depth}]
  foreach register [$group getInsts] {
    foreach pin {D Q} {
      if {[catch {[$register findITerm $pin] getNet} net] || [catch {$net getName}]} {
        continue
      }
      set in_band {}
      foreach other [$net getITerms] {
        if {[$other getInst] ne $register && [lindex [[$other getInst] getLocation] 1] < $band_y1} {
          lappend in_band $other
        }
      }
      if {[llength $in_band] == 0} {
        continue
      }
      set name [string map {[ \\[ ] \\]} [$register getName]]
      if {$pin eq "D"} {
        insert_buffer -buffer_cell $mouth_buffer -load_pins [get_pins $name/D] -location [list $x $y] \
          -buffer_name ring_mouth -net_name ring_mouth
      } else {
        insert_buffer -buffer_cell $mouth_buffer -net [$net getName] -location [list $x $y] \
          -buffer_name ring_mouth -net_name ring_mouth
      }
      incr mouth_buffers
    }
  }
}
puts "$mouth_buffers ring port nets buffered at their channel's mouth"

# electrical repair; the fanout limit also gives scan_en its buffer tree
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# legalize
set_placement_padding -masters $tie_master -left 1 -right 1
fence_port_paths
detailed_placement -report_file_name $pnr_dir/6_place_moves.json
check_placement -verbose

# placed timing
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 50 -sort_by_slack -format end > $pnr_dir/6_place_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} \
  -format full_clock_expanded > $pnr_dir/6_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/6_place_electrical.rpt

write_db $pnr_dir/6_place.odb
write_def $pnr_dir/6_place.def
