source [file dirname [info script]]/../flow/settings.tcl

set gate_dir $::env(GATE_DIR)
file mkdir $gate_dir
set passed 0
set failed 0
set open 0

# open items, rows 'flow_gate ITEM reason' of the pending list
set pending [dict create]
set pending_file signoff/pending
if {[info exists ::env(GATE_PENDING)]} {
  set pending_file $::env(GATE_PENDING)
}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^flow_gate\s+(\S+)\s*(.*)$} $line -> item reason]} {
      dict set pending $item [string trim $reason]
    }
  }
  close $channel
}
set items {constraints unconstrained placement macros supply wiring router_drc negative_setup negative_hold}
set outcome [dict create]

proc verdict {item ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $item: $detail"
  } elseif {[dict exists $::pending $item] && [llength [regexp -all -inline {\S+} [dict get $::pending $item]]] >= 3} {
    incr ::open
    puts "OPEN $item: $detail \[pending: [dict get $::pending $item]\]"
  } else {
    incr ::failed
    puts "FAIL $item: $detail"
  }
  if {!$ok} {
    dict set ::outcome $item failed
  } elseif {![dict exists $::outcome $item]} {
    dict set ::outcome $item passed
  }
}

# lines that a command prints, each of which is a fault
proc complaints {text} {
  set found {}
  foreach line [split $text \n] {
    if {[string trim $line] ne ""} {
      lappend found [string trim $line]
    }
  }
  return $found
}

# the corners that the layout stages time, both modes
set fast_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty $slow_lib
read_liberty $fast_lib
read_liberty $sram_lib
set database $pnr_dir/8_route.odb
if {[info exists ::env(GATE_DATABASE)]} {
  set database $::env(GATE_DATABASE)
}
read_db $database
set block [ord::get_db_block]

# constraints, where every message of the read is a fault: a pattern that matches nothing only warns
set ::clock_tree_built 1
set modes [list func $sdc_file shift $::env(SHIFT_SDC_FILE)]
foreach {mode file} $modes {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty [list $slow_lib $sram_lib]
}
foreach {mode file} $modes {
  set messages ""
  set error [catch {tee -variable messages -quiet [list read_sdc -mode $mode $file]} result]
  if {$error} {
    lappend messages $result
  }
  set lines [complaints $messages]
  verdict constraints [expr {[llength $lines] == 0}] "$mode $file: [llength $lines] messages [lrange $lines 0 4]"
}
foreach {mode file} $modes {
  define_scene ${mode}_fast -mode $mode -liberty [list $fast_lib $sram_lib]
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# endpoints and clock pins that nothing times
foreach mode {func shift} {
  set_mode $mode
  set report ""
  tee -variable report -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  set lines [complaints $report]
  set warnings [lsearch -all -inline -glob $lines Warning:*]
  verdict unconstrained [expr {[llength $lines] == 0}] "$mode: [llength $warnings] warnings [lrange $lines 0 5]"
}

# legal placement of cells and macros
set error [catch {check_placement -verbose -report_file_name $gate_dir/placement.rpt} result]
verdict placement [expr {!$error}] [expr {$error ? "$result, faults in $gate_dir/placement.rpt" : "legal"}]

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend faults "$name [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend faults "$name off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
verdict macros [expr {[llength $macros] > 0 && [llength $faults] == 0}] \
  "[llength $macros] macros, [llength $faults] faults [lrange $faults 0 4]"

# supply: every supply pin on a supply net, every shape of each supply net joined
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict supply [expr {[llength $loose] == 0}] "[llength $loose] supply pins off their supply net [lrange $loose 0 4]"
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
verdict supply [expr {[llength $supply_nets] >= 2}] "[llength $supply_nets] supply nets"
foreach net $supply_nets {
  set name [$net getName]
  set error [catch {check_power_grid -net $name -error_file $gate_dir/grid_$name.rpt} result]
  verdict supply [expr {!$error && $result == 1}] "$name [expr {$error ? $result : "joined"}]"
}

# wiring: a net with two or more pins and no wire is unrouted, and the metal of the others must join
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
verdict wiring [expr {[llength $unrouted] == 0}] "[llength $unrouted] nets without wires [lrange $unrouted 0 4]"
# the router's own check of the metal, behind a hook that defines wiring_faults
set error [catch {
  source $::env(GATE_WIRING_HOOK)
  wiring_faults
} result]
verdict wiring [expr {!$error && $result == 0}] [expr {$error ? "not checked: $result" : "$result opens, dead ends, rings or joints"}]

# router violations, from the router's own report and from a check of the routed database
set drc_report $pnr_dir/8_route_drc.rpt
if {[info exists ::env(GATE_DRC_REPORT)]} {
  set drc_report $::env(GATE_DRC_REPORT)
}
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations 0
  set unread {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^violation type: } $line]} {
      incr violations
    } elseif {![regexp {^\s*(srcs:|bbox = |$)} $line]} {
      lappend unread $line
    }
  }
  close $channel
  verdict router_drc [expr {$violations == 0 && [llength $unread] == 0}] \
    "$drc_report: $violations violations, [llength $unread] lines not understood [lrange $unread 0 2]"
} else {
  verdict router_drc 0 "no report $drc_report"
}
drt::check_drc -output_file $gate_dir/drc.rpt
set markers [$block findMarkerCategory DRC]
set marker_count [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
verdict router_drc [expr {$marker_count == 0}] "$marker_count violations in a check of the routed database"

# extracted wires, the slow corner on the maximum rules and the fast one on the minimum, from the DEF
# written with the database
set error [catch {
  extract_layout [file rootname $database].def $gate_dir/ {slow max fast min}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      read_spef -corner ${mode}_$corner $gate_dir/$corner.spef
    }
  }
} result]

# slack with the constraints as written, then with scan_en and test_mode free as the layout stages
# time them; a constant can change which arcs of a cell apply, so the two views differ and both must meet
proc slacks {view} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach {item side} {negative_setup max negative_hold min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
      if {$slack > 1e6} {
        verdict $item 0 "$scene $view: no path timed"
      } else {
        verdict $item [expr {$slack >= 0}] [format "%s %s: worst slack %.3f ns" $scene $view $slack]
      }
    }
  }
}
if {$error} {
  verdict negative_setup 0 "not timed, the extraction failed: $result"
  verdict negative_hold 0 "not timed, the extraction failed: $result"
} else {
  slacks "constraints as written"
  report_checks -scenes {func_slow func_fast shift_slow shift_fast} -path_delay min_max -group_path_count 3 \
    -fields {fanout cap slew} > $gate_dir/paths.rpt
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  slacks "test pins free"
}

# a pending row must still cover a fault
foreach item [dict keys $pending] {
  if {$item ni $items} {
    verdict pending 0 "the row flow_gate $item names no item of the gate ([join $items {, }])"
  } elseif {[llength [regexp -all -inline {\S+} [dict get $pending $item]]] < 3} {
    verdict pending 0 "the row flow_gate $item needs its reason, in three words or more"
  } elseif {[dict get $outcome $item] ne "failed"} {
    verdict pending 0 "nothing fails under the row flow_gate $item: remove the row"
  }
}

puts "flow gate: $passed passed, $failed failed, $open open"
if {$failed} {
  error "flow gate: $failed failed"
}
