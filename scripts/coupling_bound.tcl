source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/clock_chain.tcl

set database $::env(COUPLING_DB)
set spef_prefix $::env(COUPLING_SPEF_PREFIX)
set report_file $::env(COUPLING_REPORT)
set shift_sdc_file $::env(SHIFT_SDC_FILE)

# the extraction's coupling capacitance is grounded and multiplied by a factor, 2 on late arrivals
# (each neighbour switching against the net) and 0 on early ones (each switching with it), in one scene,
# so that a capture clock is early against its launch in setup checks and late in hold checks; a bound
# on crosstalk delay that leaves glitch noise out
set setup_factor [expr {[info exists ::env(COUPLING_SETUP_FACTOR)] ? $::env(COUPLING_SETUP_FACTOR) : 2}]
set hold_factor [expr {[info exists ::env(COUPLING_HOLD_FACTOR)] ? $::env(COUPLING_HOLD_FACTOR) : 0}]
set fast_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set corner_libs [list slow $slow_lib fast $fast_lib]
set mode_sdc [list func $sdc_file shift $shift_sdc_file]
set path_count 5

# launch and capture clock nets of a register-to-register path past their last shared net
proc clock_branches {start end} {
  set launch [clock_chain [regsub {/[^/]+$} $start /CLK]]
  set capture_pin [regsub {/[^/]+$} $end {}]
  set capture {}
  foreach pin {CLK clk0 clk1} {
    set capture [clock_chain $capture_pin/$pin]
    if {[llength $capture]} {
      break
    }
  }
  if {![llength $launch] || ![llength $capture]} {
    return {}
  }
  set shared 0
  while {$shared < [llength $launch] && $shared < [llength $capture] && \
    [lindex $launch $shared] eq [lindex $capture $shared]} {
    incr shared
  }
  set rows {}
  foreach {side chain} [list launch $launch capture $capture] {
    for {set level $shared} {$level < [llength $chain]} {incr level} {
      set net [lindex $chain $level]
      set wire [$net getWire]
      set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / 1000.0}]
      set sta_net [get_nets -quiet [$net getName]]
      set share 0
      if {$sta_net ne ""} {
        set ground [sta::Net_wire_capacitance $sta_net [sta::find_scene ground] max]
        set plain [sta::Net_wire_capacitance $sta_net [sta::find_scene plain] max]
        set pins [sta::Net_pin_capacitance $sta_net [sta::find_scene plain] max]
        set share [expr {$plain > 0 ? 100 * ($plain - $ground) / $plain : 0}]
      }
      lappend rows [list $side $level [$net getName] $length $share]
    }
  }
  set shared_net [expr {$shared ? [[lindex $launch [expr {$shared - 1}]] getName] : "none"}]
  return [list $shared_net $shared $rows]
}

# latest arrival at a pin from a rising clock edge, as extracted
proc rising_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene plain -digits 6 $pin]
  set times {}
  foreach line [split $text \n] {
    if {[regexp {^\(\S+ \^\)} $line]} {
      foreach {- late} [regexp -all -inline {[rf] \S+:(-?[0-9]+\.[0-9]+)} $line] {
        lappend times $late
      }
    }
  }
  return [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}]
}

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
  sta::set_crpr_enabled 1
  dict set data crpr [sta::crpr_enabled]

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

  # worst paths under the bound, each beside its slack on the extraction as it is, with the credit for
  # the shared clock path and the clock nets past it
  foreach {check side} {setup max hold min} {
    set found {}
    foreach end [find_timing_paths -scenes split -path_delay $side -group_path_count $::path_count \
      -endpoint_path_count 1 -sort_by_slack] {
      lappend found [list [get_property $end slack] [get_property $end startpoint] [get_property $end endpoint] \
        [sta::time_sta_ui [$end crpr]]]
    }
    set paths {}
    foreach path [lrange [lsort -real -index 0 $found] 0 [expr {$::path_count - 1}]] {
      lassign $path slack start end crpr
      set plain [find_timing_paths -scenes plain -path_delay $side -through $start -to $end]
      set plain_slack [expr {[llength $plain] ? [get_property [lindex $plain 0] slack] : "none"}]
      set start_name [get_property $start full_name]
      set end_name [get_property $end full_name]
      set branches {}
      if {![get_property $start is_port] && ![get_property $end is_port]} {
        set branches [clock_branches $start_name $end_name]
      }
      lappend paths [list $start_name $end_name $slack $plain_slack $crpr $branches]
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
  set block [ord::get_db_block]
  dict for {name net} $nets {
    set row [list $name [sta::Net_pin_capacitance $net [sta::find_scene plain] max]]
    foreach {scene side} {ground max plain max setup max hold min split max split min} {
      lappend row [sta::Net_wire_capacitance $net [sta::find_scene $scene] $side]
    }
    set db_net [$block findNet $name]
    set root ""
    set level -1
    set length 0
    set arrival ""
    if {$db_net ne "NULL"} {
      set wire [$db_net getWire]
      set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / 1000.0}]
      foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set pin [get_pins -quiet [$iterm getName]]
          if {$pin ne ""} {
            set arrival [rising_arrival $pin]
            set chain [clock_chain [$iterm getName]]
            set level [expr {[llength $chain] - 1}]
            set root [[lindex $chain 0] getName]
          }
          break
        }
      }
      if {$level < 0} {
        set level 0
        set arrival 0
        set root $name
      }
    }
    set period ""
    if {[info exists root] && [get_clocks -quiet $root] ne ""} {
      set period [get_property [get_clocks $root] period]
    }
    lappend row $level $length $arrival $root $period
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
      foreach key {faults crpr unannotated slack paths clock_nets} {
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
set branch_lines {}
set level_lines {}
dict for {mode corners} $parts {
  dict for {corner data} $corners {
    foreach fault [dict get $data faults] {
      verdict parasitics 0 "$mode $corner: $fault"
    }
    verdict crpr [expr {[dict get $data crpr] == 1}] "$mode $corner: shared clock path pessimism removed ([dict get $data crpr])"
    lassign [dict get $data unannotated] drivers loaded
    verdict parasitics [expr {[llength $loaded] == 0}] \
      "$mode $corner: $drivers drivers without parasitics, [llength $loaded] of them with loads [join [lrange $loaded 0 3] {, }]"
    set slack [dict get $data slack]
    foreach {check side} {setup max hold min} {
      set item ${check}_${mode}_$corner
      lappend items $item
      lassign [dict get $slack plain $side] plain_worst plain_total
      lassign [dict get $slack $check $side] uniform_worst uniform_total
      lassign [dict get $slack split $side] split_worst split_total
      lappend rows [list $mode $corner $check $plain_worst $plain_total $split_worst $split_total $uniform_worst $uniform_total]
      verdict $item [expr {$split_worst >= 0}] [format "%s %s %s under the bound: WNS %.3f ns, TNS %.3f ns (as extracted: WNS %.3f ns)" \
        $mode $corner $check $split_worst $split_total $plain_worst]
      foreach path [dict get $data paths $check] {
        lassign $path start end path_slack plain_slack crpr branches
        if {[string is double -strict $plain_slack]} {
          set plain_slack [format %.3f $plain_slack]
        }
        lappend path_lines [format "%-18s %9.3f %9s %7.3f  %s -> %s" $item $path_slack $plain_slack [expr {abs($crpr)}] $start $end]
        if {$mode eq "func" && [llength $branches] && [llength $branch_lines] < 400} {
          lassign $branches shared_net shared_level nets
          lappend branch_lines [format "%s %.3f ns, credit %.3f ns: %s -> %s, shared to level %d (%s)" \
            $item $path_slack [expr {abs($crpr)}] $start $end [expr {$shared_level - 1}] $shared_net]
          foreach net $nets {
            lappend branch_lines [format "    %-8s %5d %9.1f %6.1f%%  %s" {*}[lrange $net 0 1] {*}[lrange $net 3 4] [lindex $net 2]]
          }
        }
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
    if {$mode eq "func"} {
      set levels [dict create]
      set voltage [dict get {slow 1.60 fast 1.95} $corner]
      foreach row [dict get $data clock_nets] {
        lassign $row name pins ground plain setup hold split_late split_early level length arrival root period
        set key [list $root $level]
        if {![dict exists $levels $key]} {
          dict set levels $key {0 0.0 0.0 0.0 {} 0.0}
        }
        lassign [dict get $levels $key] count wire coupled loaded arrivals power
        if {[string is double -strict $arrival]} {
          lappend arrivals $arrival
        }
        if {[string is double -strict $period] && $period > 0} {
          set power [expr {$power + ($plain + $pins) * $voltage ** 2 / $period}]
        }
        dict set levels $key [list [incr count] [expr {$wire + $length}] [expr {$coupled + $plain - $ground}] \
          [expr {$loaded + $plain}] $arrivals $power]
      }
      foreach key [lsort -index 0 [lsort -index 1 -integer [dict keys $levels]]] {
        lassign [dict get $levels $key] count wire coupled loaded arrivals power
        set first [expr {[llength $arrivals] ? [tcl::mathfunc::min {*}$arrivals] : 0}]
        set last [expr {[llength $arrivals] ? [tcl::mathfunc::max {*}$arrivals] : 0}]
        lappend level_lines [format "%-5s %-9s %5d %6d %10.0f %8.1f%% %9.3f %9.3f %9.3f" $corner {*}$key $count $wire \
          [expr {$loaded > 0 ? 100 * $coupled / $loaded : 0}] $first $last [expr {$power * 1e12}]]
      }
    }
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
lappend text "$setup_factor on late arrivals and by $hold_factor on early ones, in one scene for each mode and corner, with the"
lappend text "pessimism of the shared clock path removed. The bound covers delay only."
lappend text ""
lappend text "Slack"
lappend text [format "%-6s %-5s %-6s %10s %10s %10s %10s %10s %10s" mode corner check wns_x1 tns_x1 wns_bound tns_bound \
  wns_uniform tns_uniform]
foreach row $rows {
  lappend text [format "%-6s %-5s %-6s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f" {*}$row]
}
lappend text "Figures in ns. x1 is the extraction as it is, timed as sign-off times it. The bound, which passes or fails,"
lappend text "takes the setup factor for launch clocks and data and the hold factor for capture clocks in setup checks,"
lappend text "and the converse in hold checks. The uniform columns, not judged, put one factor on every net of a check,"
lappend text "clock nets included, so that launch and capture clocks move together."
lappend text ""
lappend text "Worst paths under the bound"
lappend text [format "%-18s %9s %9s %7s  %s" item slack slack_x1 credit "startpoint -> endpoint"]
lappend text {*}$path_lines
lappend text "Credit is the pessimism of the shared clock path removed from the check. A port's budget counts from a"
lappend text "reference register's clock, which shares no path with the check in the timer, so port paths get none."
lappend text ""
lappend text "Clock nets past the shared path"
lappend text [format "    %-8s %5s %9s %7s  %s" branch level length_um coupling net]
lappend text {*}$branch_lines
lappend text "Register-to-register paths of the func mode above. Level counts clock cells from the clock port; coupling"
lappend text "is the net's coupling capacitance over its wire capacitance as extracted, at that corner."
lappend text ""
lappend text "Clock tree levels, func mode"
lappend text [format "%-5s %-9s %5s %6s %10s %9s %9s %9s %9s" corner clock level nets length_um coupling first_ns last_ns power_mW]
lappend text {*}$level_lines
lappend text "Coupling is over wire capacitance. Arrivals are the latest at the nets' drivers from the rising clock edge,"
lappend text "as extracted. Power is the nets' switching power, their wire and pin capacitance charged once a period at"
lappend text "the corner's supply; the cells' own power is left out."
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
lappend text "Glitch noise, which a check of its own bounds. Timing windows: every neighbour is taken to switch at the"
lappend text "worst time. Couplings under the extraction's threshold of 0.1 fF, which it grounds and no factor scales."
lappend text "The shared path of a port's reference register and its capture register."
lappend text ""

# every section and figure present, or the run fails
foreach section {Slack {Worst paths under the bound} {Clock nets past the shared path} {Clock tree levels, func mode} \
  {Clock nets, slow extraction} {Not covered}} {
  verdict report [expr {[lsearch -exact $text $section] >= 0}] "section '$section'"
}
verdict report [expr {[llength $rows] == 8 && [llength $path_lines] >= 8 && [llength $branch_lines] > 0 && \
  [llength $level_lines] > 0}] \
  "[llength $rows] slack rows of 8, [llength $path_lines] paths, [llength $branch_lines] branch lines, [llength $level_lines] levels"

lappend text "Result"
lappend text {*}$lines
lappend text [format "coupling bound: %d passed, %d failed, %d open" $passed $failed $open]
set channel [open $report_file w]
puts $channel [join $text \n]
close $channel
puts [join $text \n]
exit [expr {$failed ? 1 : 0}]
