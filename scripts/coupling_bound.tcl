source [file dirname [info script]]/../flow/settings.tcl

set database $::env(COUPLING_DB)
set spef_prefix $::env(COUPLING_SPEF_PREFIX)
set report_file $::env(COUPLING_REPORT)
set shift_sdc_file $::env(SHIFT_SDC_FILE)

# the extraction's coupling capacitance is grounded and multiplied by a factor, 2 for setup (each
# neighbour switching against the net) and 0 for hold (each neighbour switching with it), a bound on
# crosstalk delay that leaves glitch noise out
set setup_factor [expr {[info exists ::env(COUPLING_SETUP_FACTOR)] ? $::env(COUPLING_SETUP_FACTOR) : 2}]
set hold_factor [expr {[info exists ::env(COUPLING_HOLD_FACTOR)] ? $::env(COUPLING_HOLD_FACTOR) : 0}]
set fast_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set corner_libs [list slow $slow_lib fast $fast_lib]
set mode_sdc [list func $sdc_file shift $shift_sdc_file]
set path_count 5

# one mode at one corner
proc time_part {mode corner data_file} {
  global setup_factor hold_factor sram_lib spef_prefix database
  set library [dict get $::corner_libs $corner]
  set libraries [list $library $sram_lib]
  set spef $spef_prefix$corner.spef
  set data [dict create faults {}]

  read_liberty $library
  read_liberty $sram_lib
  read_db $database

  # the extraction as it is, then the constraints, which take their port reference from it alone
  set_mode $mode
  define_scene plain -mode $mode -liberty $libraries
  # a scene defined after one with separate late and early reads crashes the router's timer, so the
  # split scene comes last
  set reads [list plain {} 1 setup {} $setup_factor hold {} $hold_factor ground {} 0 \
    split -max $setup_factor split -min $hold_factor]
  set defined plain
  foreach {scene side factor} $reads {
    if {$scene ni $defined} {
      define_scene $scene -mode $mode -liberty $libraries
      lappend defined $scene
    }
    set messages ""
    set error [catch {tee -variable messages -quiet \
      [list read_spef -corner $scene {*}$side -coupling_reduction_factor $factor $spef]} result]
    if {$error} {
      append messages \n$result
    }
    set bad {}
    foreach line [split $messages \n] {
      if {[string trim $line] ne "" && ![regexp {^\[INFO LPN-0001\] read_spef: } $line]} {
        lappend bad [string trim $line]
      }
    }
    if {[llength $bad]} {
      dict lappend data faults "reading $spef at factor $factor for $scene, [llength $bad] message lines: [join [lrange $bad 0 1] { | }]"
    }
    if {$scene eq "plain"} {
      set ::clock_tree_built 1
      read_sdc -mode $mode [dict get $::mode_sdc $mode]
    }
  }
  set_propagated_clock [all_clocks]

  # drivers without parasitics: only those whose net reaches no load may lack them. The report does
  # not tell scenes apart, so the clock nets below show that each scene got its own read.
  set text ""
  tee -variable text -quiet {report_parasitic_annotation -report_unannotated}
  set counts 0
  set drivers 0
  set loaded {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^\[INFO } $line]} {
      continue
    }
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line]} {
      incr counts
      continue
    }
    set pin [sta::find_pin $line]
    if {$pin eq "NULL" || $pin eq ""} {
      lappend loaded "$line (no such pin)"
      continue
    }
    incr drivers
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $line
    }
  }
  if {$counts != 2} {
    lappend loaded "annotation report not read"
  }
  dict set data unannotated [list $drivers $loaded]

  # worst and total negative slack
  foreach {scene side} {plain max plain min setup max hold min split max split min} {
    set scene_object [sta::find_scene $scene]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]
    if {![string is double -strict $worst] || abs($worst) > 1e6 || ![string is double -strict $total]} {
      error "coupling bound: no $side path timed in $mode $corner $scene"
    }
    dict set data slack $scene $side [list $worst $total]
  }

  # worst paths under the bound, each beside its slack on the extraction as it is
  foreach {check scene side} {setup setup max hold hold min} {
    set found {}
    foreach end [find_timing_paths -scenes $scene -path_delay $side -group_path_count $::path_count \
      -endpoint_path_count 1 -sort_by_slack] {
      lappend found [list [get_property $end slack] [get_property $end startpoint] [get_property $end endpoint]]
    }
    set paths {}
    foreach path [lrange [lsort -real -index 0 $found] 0 [expr {$::path_count - 1}]] {
      lassign $path slack start end
      set plain [find_timing_paths -scenes plain -path_delay $side -through $start -to $end]
      set plain_slack [expr {[llength $plain] ? [get_property [lindex $plain 0] slack] : "none"}]
      lappend paths [list [get_property $start full_name] [get_property $end full_name] $slack $plain_slack]
    }
    dict set data paths $check $paths
  }

  # clock nets: pin loads, and wire capacitance in each scene, late and early
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set nets [get_property $net full_name] $net
      }
    }
  }
  set clock_nets {}
  dict for {name net} $nets {
    set row [list $name [sta::Net_pin_capacitance $net [sta::find_scene plain] max]]
    foreach {scene side} {ground max plain max setup max hold min split max split min} {
      lappend row [sta::Net_wire_capacitance $net [sta::find_scene $scene] $side]
    }
    lappend clock_nets $row
  }
  dict set data clock_nets $clock_nets

  set channel [open $data_file w]
  puts $channel $data
  close $channel
}

if {[info exists ::env(COUPLING_PART)]} {
  lassign [split $::env(COUPLING_PART) /] mode corner
  time_part $mode $corner $::env(COUPLING_DATA)
  exit 0
}

set pending_file [expr {[info exists ::env(COUPLING_PENDING)] ? $::env(COUPLING_PENDING) : "signoff/pending"}]
file delete $report_file
set passed 0
set failed 0
set open 0
set outcome [dict create]
set lines {}

# open items of this layout, rows 'coupling LAYOUT.ITEM reason' of the pending list
set layout [expr {[info exists ::env(COUPLING_LAYOUT)] ? $::env(COUPLING_LAYOUT) : "osrad"}]
set pending [dict create]
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach row [split [read $channel] \n] {
    if {[regexp {^coupling\s+([^.\s]+)\.(\S+)\s*(.*)$} $row -> row_layout item reason] && $row_layout eq $layout} {
      dict set pending $item [string trim $reason]
    }
  }
  close $channel
}

proc verdict {item ok detail} {
  if {$ok} {
    incr ::passed
    lappend ::lines "PASS $item: $detail"
  } elseif {[dict exists $::pending $item] && [llength [regexp -all -inline {\S+} [dict get $::pending $item]]] >= 3} {
    incr ::open
    lappend ::lines "OPEN $item: $detail \[pending: [dict get $::pending $item]\]"
  } else {
    incr ::failed
    lappend ::lines "FAIL $item: $detail"
  }
  if {!$ok} {
    dict set ::outcome $item failed
  } elseif {![dict exists $::outcome $item]} {
    dict set ::outcome $item passed
  }
}

# inputs
set inputs [list $database ${spef_prefix}slow.spef ${spef_prefix}fast.spef $sdc_file $shift_sdc_file $slow_lib $fast_lib $sram_lib]
set missing {}
foreach file $inputs {
  if {![file readable $file]} {
    lappend missing "no file $file"
  }
}
foreach {name value} [list COUPLING_SETUP_FACTOR $setup_factor COUPLING_HOLD_FACTOR $hold_factor] {
  if {![string is double -strict $value] || $value < 0} {
    lappend missing "$name is '$value', not a factor of 0 or more"
  }
}
if {![info exists ::env(COUPLING_RUN)]} {
  lappend missing "COUPLING_RUN names no tool command for the sessions"
}
if {[llength $missing]} {
  foreach item $missing {
    puts "FAIL input: $item"
  }
  puts "coupling bound: FAIL, [llength $missing] faults in the inputs"
  exit 1
}

# one session for each mode and corner, as sign-off times them, because the port budgets take their
# reference register from every scene in the session when the constraints are read; the sessions run
# this script with COUPLING_PART set
set base [file rootname $report_file]
set parts [dict create]
foreach {mode file} $mode_sdc {
  foreach {corner library} $corner_libs {
    set data_file ${base}_${mode}_$corner.data
    set log_file ${base}_${mode}_$corner.log
    file delete $data_file
    set error [catch {exec env COUPLING_PART=$mode/$corner COUPLING_DATA=$data_file \
      {*}$::env(COUPLING_RUN) [info script] >& $log_file} result]
    if {$error || ![file exists $data_file]} {
      verdict session 0 "$mode $corner: the session failed, see $log_file"
      continue
    }
    set channel [open $data_file]
    set data [read $channel]
    close $channel
    if {[catch {
      foreach key {faults unannotated slack paths clock_nets} {
        dict get $data $key
      }
    }]} {
      verdict session 0 "$mode $corner: $data_file not read"
      continue
    }
    dict set parts $mode $corner $data
    verdict session 1 "$mode $corner"
  }
}

# judged slack and figures for the report
set items {}
set rows {}
set path_lines {}
dict for {mode corners} $parts {
  dict for {corner data} $corners {
    foreach fault [dict get $data faults] {
      verdict parasitics 0 "$mode $corner: $fault"
    }
    lassign [dict get $data unannotated] drivers loaded
    verdict parasitics [expr {[llength $loaded] == 0}] \
      "$mode $corner: $drivers drivers without parasitics, [llength $loaded] of them with loads [join [lrange $loaded 0 3] {, }]"
    set slack [dict get $data slack]
    foreach {check side factor} [list setup max $setup_factor hold min $hold_factor] {
      set item ${check}_${mode}_$corner
      lappend items $item
      lassign [dict get $slack plain $side] plain_worst plain_total
      lassign [dict get $slack $check $side] bound_worst bound_total
      lassign [dict get $slack split $side] split_worst split_total
      lappend rows [list $mode $corner $check $plain_worst $plain_total $bound_worst $bound_total $split_worst $split_total]
      verdict $item [expr {$bound_worst >= 0}] [format "%s %s %s at factor %s: WNS %.3f ns, TNS %.3f ns (factor 1: WNS %.3f ns)" \
        $mode $corner $check $factor $bound_worst $bound_total $plain_worst]
      foreach path [dict get $data paths $check] {
        lassign $path start end path_slack plain_slack
        if {[string is double -strict $plain_slack]} {
          set plain_slack [format %.3f $plain_slack]
        }
        lappend path_lines [format "%-18s %9.3f %9s  %s -> %s" $item $path_slack $plain_slack $start $end]
      }
    }

    # the coupling of a clock net is its wire capacitance at factor 1 less that at factor 0, and every
    # other read must lie on that line, or its factor did not apply
    set sums [dict create pins 0.0 ground 0.0 plain 0.0 setup 0.0 hold 0.0 split_late 0.0 split_early 0.0]
    set off_line {}
    set net_rows {}
    foreach row [dict get $data clock_nets] {
      lassign $row name pins ground plain setup hold split_late split_early
      set coupling [expr {$plain - $ground}]
      foreach {read factor wire} [list setup $setup_factor $setup hold $hold_factor $hold \
        split_late $setup_factor $split_late split_early $hold_factor $split_early] {
        set expected [expr {$ground + $factor * $coupling}]
        if {abs($wire - $expected) > 1e-19 + 1e-4 * $expected} {
          lappend off_line "$name $read"
        }
      }
      foreach key {pins ground plain setup hold split_late split_early} \
        value [list $pins $ground $plain $setup $hold $split_late $split_early] {
        dict set sums $key [expr {[dict get $sums $key] + $value}]
      }
      set total [expr {$plain + $pins}]
      lappend net_rows [list $name [expr {$coupling * 1e15}] [expr {$plain * 1e15}] [expr {$total * 1e15}] \
        [expr {$total > 0 ? 100 * $coupling / $total : 0}]]
    }
    set coupling [expr {[dict get $sums plain] - [dict get $sums ground]}]
    verdict factor [expr {[llength $net_rows] > 0 && $coupling > 0 && [llength $off_line] == 0}] \
      [format "%s %s: %d clock nets, wire capacitance %.1f fF at factor 0, %.1f at 1, %.1f and %.1f in the bound, %.1f and %.1f in the split scene, %d reads off the line %s" \
        $mode $corner [llength $net_rows] {*}[lmap key {ground plain setup hold split_late split_early} \
        {expr {[dict get $sums $key] * 1e15}}] [llength $off_line] [join [lrange $off_line 0 3] {, }]]
    if {$mode eq "func" && $corner eq "slow"} {
      set clock_sums $sums
      set clock_rows $net_rows
      set clock_coupling $coupling
    }
  }
}

# a pending row must still cover a miss
foreach item [dict keys $pending] {
  if {$item ni $items} {
    verdict pending 0 "the row coupling $layout.$item names no item of the bound ([join $items {, }])"
  } elseif {[llength [regexp -all -inline {\S+} [dict get $pending $item]]] < 3} {
    verdict pending 0 "the row coupling $layout.$item needs its reason, in three words or more"
  } elseif {[dict get $outcome $item] ne "failed"} {
    verdict pending 0 "nothing fails under the row coupling $layout.$item: remove the row"
  }
}

# report
set text {}
lappend text "Crosstalk delay bound of $database"
lappend text "Extraction ${spef_prefix}slow.spef and ${spef_prefix}fast.spef, coupling capacitance grounded and multiplied by"
lappend text "$setup_factor for setup and by $hold_factor for hold. The bound covers delay only. Glitch noise is not checked."
lappend text ""
lappend text "Slack"
lappend text [format "%-6s %-5s %-6s %10s %10s %10s %10s %10s %10s" mode corner check wns_x1 tns_x1 wns_bound tns_bound \
  wns_split tns_split]
foreach row $rows {
  lappend text [format "%-6s %-5s %-6s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f" {*}$row]
}
lappend text "Figures in ns. x1 is the extraction as it is, timed as sign-off times it. The bound applies the setup factor"
lappend text "to every net for setup and the hold factor to every net for hold, clock nets included, and passes or fails."
lappend text "The split columns take the setup factor for late arrivals and the hold factor for early ones in one scene,"
lappend text "so that a capture clock is sped up for setup and slowed for hold against its launch. They are not judged."
lappend text ""
lappend text "Worst paths under the bound"
lappend text [format "%-18s %9s %9s  %s" item slack slack_x1 "startpoint -> endpoint"]
lappend text {*}$path_lines
lappend text ""
if {[info exists clock_rows]} {
  lappend text "Clock nets, slow extraction"
  set wire [dict get $clock_sums plain]
  set total [expr {$wire + [dict get $clock_sums pins]}]
  lappend text [format "%d nets: coupling %.1f fF of %.1f fF extracted (%.1f%%), and of %.1f fF with the pins' loads (%.1f%%)" \
    [llength $clock_rows] [expr {$clock_coupling * 1e15}] [expr {$wire * 1e15}] \
    [expr {100 * $clock_coupling / max(1e-30, $wire)}] [expr {$total * 1e15}] [expr {100 * $clock_coupling / max(1e-30, $total)}]]
  lappend text [format "%-56s %11s %9s %9s %6s" "highest share" coupling_fF wire_fF total_fF share]
  foreach row [lrange [lsort -real -decreasing -index 4 $clock_rows] 0 7] {
    lappend text [format "%-56s %11.2f %9.2f %9.2f %5.1f%%" {*}$row]
  }
  lappend text [format "%-56s %11s %9s %9s %6s" "most coupling" coupling_fF wire_fF total_fF share]
  foreach row [lrange [lsort -real -decreasing -index 1 $clock_rows] 0 4] {
    lappend text [format "%-56s %11.2f %9.2f %9.2f %5.1f%%" {*}$row]
  }
  lappend text ""
}
lappend text "Not covered"
lappend text "Glitch noise. Timing windows: every neighbour is taken to switch at the worst time. Couplings under the"
lappend text "extraction's threshold of 0.1 fF, which it grounds and no factor scales."
lappend text ""

# every section and figure present, or the run fails
foreach section {Slack {Worst paths under the bound} {Clock nets, slow extraction} {Not covered}} {
  verdict report [expr {[lsearch -exact $text $section] >= 0}] "section '$section'"
}
verdict report [expr {[llength $rows] == 8 && [llength $path_lines] >= 8}] \
  "[llength $rows] slack rows of 8, [llength $path_lines] paths"

lappend text "Result"
lappend text {*}$lines
lappend text [format "coupling bound: %d passed, %d failed, %d open" $passed $failed $open]
set channel [open $report_file w]
puts $channel [join $text \n]
close $channel
puts [join $text \n]
exit [expr {$failed ? 1 : 0}]
