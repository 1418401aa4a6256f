source [file dirname [info script]]/../flow/settings.tcl

# Anatomy of the worst func setup paths at the slow corner, as extracted and under the crosstalk bound
# (coupling capacitance grounded and doubled): for each stage the cell delay, the wire's delay, length
# and layers, its coupling share, and for each cell that a change added, how far it stands from the
# cells that drive it and that it drives. A report, not a check: it passes or fails nothing, but stops
# on a missing input or an unread path.
#
# ANATOMY_DB       the layout (.odb)
# ANATOMY_SPEF     its slow-corner extraction
# ANATOMY_ADDED    the change reports (eco.rpt) whose 'added' lines name new cells; may be empty
# ANATOMY_REPORT   the report written
# ANATOMY_MARKS    a Tcl file written for the picture: path cells and nets, new cells apart
# ANATOMY_PATHS    endpoints reported (default 4)
# ANATOMY_THROUGH  optional: only paths that end at a pin matching this pattern
# ANATOMY_SLACK_MAX  optional: paths under the bound up to this slack (default 0, the misses)

set database $::env(ANATOMY_DB)
set spef $::env(ANATOMY_SPEF)
set report_file $::env(ANATOMY_REPORT)
set marks_file $::env(ANATOMY_MARKS)
set path_count [expr {[info exists ::env(ANATOMY_PATHS)] ? $::env(ANATOMY_PATHS) : 4}]
set end_pattern [expr {[info exists ::env(ANATOMY_THROUGH)] ? $::env(ANATOMY_THROUGH) : "*"}]
set added_reports [expr {[info exists ::env(ANATOMY_ADDED)] ? $::env(ANATOMY_ADDED) : ""}]
set slack_max [expr {[info exists ::env(ANATOMY_SLACK_MAX)] ? $::env(ANATOMY_SLACK_MAX) : 0}]

foreach file [concat [list $database $spef $sdc_file $slow_lib $sram_lib] $added_reports] {
  if {![file readable $file]} {
    puts "path anatomy: no file $file"
    exit 1
  }
}

# cells that the changes added, with the change that added each
set added [dict create]
foreach file $added_reports {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    set change [file tail [file dirname [file dirname $file]]]
    if {[regexp {^added (\S+) } $line -> name]} {
      dict set added $name $change
    } elseif {[regexp {^spare \S+ (\S+)} $line -> name]} {
      # a spare cell that the change took, marked with an s
      dict set added $name ${change}s
    }
  }
  close $channel
}

read_liberty $slow_lib
read_liberty $sram_lib
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_mode func
set libraries [list $slow_lib $sram_lib]
foreach {scene factor} {x1 1 bound 2 ground 0} {
  define_scene $scene -mode func -liberty $libraries
  read_spef -corner $scene -coupling_reduction_factor $factor $spef
  if {$scene eq "x1"} {
    set ::clock_tree_built 1
    read_sdc -mode func $sdc_file
  }
}
set_propagated_clock [all_clocks]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc gap {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# routed length of a net by layer, and its via count
proc wiring {net} {
  set wire [$net getWire]
  set lengths [dict create]
  set vias 0
  if {$wire eq "NULL"} {
    return [list $lengths $vias]
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      incr vias
    } else {
      dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
    }
  }
  return [list $lengths $vias]
}

proc db_inst {pin} {
  set iterm [$::block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getInst]
}

set report [open $report_file w]
puts $report "Path anatomy of $database"
puts $report "Extraction $spef, func mode, slow corner; x1 is the extraction as it is, bound the coupling capacitance"
puts $report "grounded and doubled. Each path is the worst under the bound; x1 times the same pins as extracted."
puts $report "Delays in ns, lengths in um, capacitance in fF. A stage is a driver pin and the load pin that the path"
puts $report "takes next: cell is the driver's delay from its input (on the first row, the arrival at the start pin,"
puts $report "clock network included), wire the delay to the load."
puts $report "new: the change that added the cell (with an s: a spare cell that it took). For such a cell, fan-in and"
puts $report "fan-out give the farthest distance (um, Manhattan, centre to centre) to a cell that drives it and to one"
puts $report "that it drives, and off the distance from the centre of all those cells."
puts $report ""

set ends {}
foreach path [find_timing_paths -scenes bound -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
    -sort_by_slack -slack_max $slack_max] {
  set end [get_full_name [get_property $path endpoint]]
  if {[string match $end_pattern $end]} {
    lappend ends $path
  }
  if {[llength $ends] >= $path_count} {
    break
  }
}
if {![llength $ends]} {
  puts $report "no path under the bound has a slack of $slack_max ns or less"
}

set mark_insts [dict create]
set mark_nets [dict create]
foreach path $ends {
  set points [get_property $path points]
  set pins [lmap point $points {get_property $point pin}]
  set through {}
  foreach pin [lrange $pins 1 end-1] {
    lappend through -through $pin
  }
  set plain [find_timing_paths -scenes x1 -path_delay max -from [lindex $pins 0] {*}$through -to [lindex $pins end]]
  if {![llength $plain]} {
    puts "path anatomy: the path to [get_full_name [lindex $pins end]] is not found as extracted"
    exit 1
  }
  set plain_points [get_property [lindex $plain 0] points]
  if {[llength $plain_points] != [llength $points]} {
    puts "path anatomy: the path to [get_full_name [lindex $pins end]] has other pins as extracted"
    exit 1
  }
  set bound_arrival [lmap point $points {get_property $point arrival}]
  set plain_arrival [lmap point $plain_points {get_property $point arrival}]
  puts $report [format "%s -> %s" [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
  puts $report [format "slack bound %.3f, x1 %.3f; data arrival bound %.3f, x1 %.3f" [get_property $path slack] \
    [get_property [lindex $plain 0] slack] [lindex $bound_arrival end] [lindex $plain_arrival end]]
  puts $report [format "%-62s %-16s %5s %5s %5s %5s %6s %-24s %4s %6s %6s %5s %-5s %5s %5s %5s" \
    driver cell c_x1 c_bnd w_x1 w_bnd length layers fo c_net c_cpl share new fanin fanout off]
  set totals [dict create cell_x1 0 cell_bound 0 wire_x1 0 wire_bound 0 length 0 coupling 0 total 0]
  for {set i 0} {$i < [llength $pins] - 1} {incr i} {
    set pin [lindex $pins $i]
    if {[get_property $pin direction] ne "output" && $i > 0} {
      continue
    }
    set load [lindex $pins [expr {$i + 1}]]
    # the driver's cell delay is from the pin before it on the path; the start pin's is its clock to output
    set cell_x1 [expr {$i > 0 ? [lindex $plain_arrival $i] - [lindex $plain_arrival [expr {$i - 1}]] : [lindex $plain_arrival 0]}]
    set cell_bound [expr {$i > 0 ? [lindex $bound_arrival $i] - [lindex $bound_arrival [expr {$i - 1}]] : [lindex $bound_arrival 0]}]
    set wire_x1 [expr {[lindex $plain_arrival [expr {$i + 1}]] - [lindex $plain_arrival $i]}]
    set wire_bound [expr {[lindex $bound_arrival [expr {$i + 1}]] - [lindex $bound_arrival $i]}]
    set sta_net [get_nets -of_objects $pin]
    set net [$block findNet [get_full_name $sta_net]]
    if {$net eq "NULL"} {
      puts "path anatomy: no net [get_full_name $sta_net] in the layout"
      exit 1
    }
    lassign [wiring $net] lengths vias
    set length 0
    set layers {}
    dict for {layer value} $lengths {
      set length [expr {$length + [um $value]}]
      lappend layers [format "%s:%.0f" [string map {met m} $layer] [um $value]]
    }
    set c_pin [sta::Net_pin_capacitance $sta_net [sta::find_scene x1] max]
    set c_x1 [sta::Net_wire_capacitance $sta_net [sta::find_scene x1] max]
    set c_ground [sta::Net_wire_capacitance $sta_net [sta::find_scene ground] max]
    set c_total [expr {($c_pin + $c_x1) * 1e15}]
    set c_coupling [expr {($c_x1 - $c_ground) * 1e15}]
    set fanout [expr {[llength [get_pins -quiet -of_objects $sta_net -filter "direction==input"]] \
      + [llength [get_ports -quiet -of_objects $sta_net -filter "direction==output"]]}]
    set inst [db_inst $pin]
    set name [expr {$inst eq "NULL" ? [get_full_name $pin] : [$inst getName]}]
    set master [expr {$inst eq "NULL" ? "port" : [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]}]
    set change ""
    set fanin_gap ""
    set fanout_gap ""
    set off ""
    if {$inst ne "NULL"} {
      dict set mark_insts $name [dict exists $added $name]
      set here [centre $inst]
      if {[dict exists $added $name]} {
        set change [dict get $added $name]
        set drivers {}
        set loads {}
        foreach iterm [$inst getITerms] {
          set other_net [$iterm getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} {
            continue
          }
          foreach other [$other_net getITerms] {
            if {[$other getInst] eq $inst} {
              continue
            }
            if {[$iterm isInputSignal] && [$other isOutputSignal]} {
              lappend drivers [centre [$other getInst]]
            } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
              lappend loads [centre [$other getInst]]
            }
          }
        }
        set all [concat $drivers $loads]
        if {[llength $drivers]} {
          set fanin_gap [format %.0f [tcl::mathfunc::max {*}[lmap point $drivers {gap $point $here}]]]
        }
        if {[llength $loads]} {
          set fanout_gap [format %.0f [tcl::mathfunc::max {*}[lmap point $loads {gap $point $here}]]]
        }
        if {[llength $all]} {
          set x [expr {[tcl::mathop::+ {*}[lmap point $all {lindex $point 0}]] / double([llength $all])}]
          set y [expr {[tcl::mathop::+ {*}[lmap point $all {lindex $point 1}]] / double([llength $all])}]
          set off [format %.0f [gap [list $x $y] $here]]
        }
      }
    }
    dict set mark_nets [$net getName] 1
    set share [expr {$c_total > 0 ? 100.0 * $c_coupling / $c_total : 0}]
    puts $report [format "%-62s %-16s %5.3f %5.3f %5.3f %5.3f %6.0f %-24s %4d %6.1f %6.1f %4.0f%% %-5s %5s %5s %5s" \
      [get_full_name $pin] $master $cell_x1 $cell_bound $wire_x1 $wire_bound $length [join $layers ,] $fanout \
      $c_total $c_coupling $share $change $fanin_gap $fanout_gap $off]
    foreach {key value} [list cell_x1 $cell_x1 cell_bound $cell_bound wire_x1 $wire_x1 wire_bound $wire_bound \
        length $length coupling $c_coupling total $c_total] {
      dict set totals $key [expr {[dict get $totals $key] + $value}]
    }
  }
  set end_inst [db_inst [lindex $pins end]]
  if {$end_inst ne "NULL"} {
    dict set mark_insts [$end_inst getName] [dict exists $added [$end_inst getName]]
  }
  puts $report [format "%-62s %-16s %5.3f %5.3f %5.3f %5.3f %6.0f %-24s %4s %6.1f %6.1f %4.0f%%" sum {} \
    [dict get $totals cell_x1] [dict get $totals cell_bound] [dict get $totals wire_x1] [dict get $totals wire_bound] \
    [dict get $totals length] {} {} [dict get $totals total] [dict get $totals coupling] \
    [expr {[dict get $totals total] > 0 ? 100.0 * [dict get $totals coupling] / [dict get $totals total] : 0}]]
  puts $report ""
}
close $report

# the picture's marks: cells of the paths, new ones apart, and the nets between them
set channel [open $marks_file w]
puts $channel "set path_old_cells [list [lmap {name new} $mark_insts {if {$new} continue; set name}]]"
puts $channel "set path_new_cells [list [lmap {name new} $mark_insts {if {!$new} continue; set name}]]"
puts $channel "set path_nets [list [dict keys $mark_nets]]"
close $channel
puts "path anatomy: [llength $ends] paths written to $report_file"
