source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/clock_chain.tcl

set database $::env(SKEW_DATABASE)
set report $::env(SKEW_REPORT)
set spef_prefix [expr {[info exists ::env(SKEW_SPEF_PREFIX)] ? $::env(SKEW_SPEF_PREFIX) : ""}]

# the model drives dout1 unknown 1 ns after each rising clk1, a value it calls arbitrary, so a capture
# register may lag clk1 by half of that, the rest kept for its hold time, the hold uncertainty and the
# derates past the shared leaf
set lag_limit 0.5

# the model gives the word 3 ns after the falling edge, 2 ns before the next rising edge, and a capture
# register that leads clk1 spends those 2 ns on top of its setup time and the 0.3 ns setup uncertainty
set lead_limit 1.0

# func mode at the three sign-off corners
set corners {
  slow sky130_fd_sc_hd__ss_100C_1v60
  typical sky130_fd_sc_hd__tt_025C_1v80
  fast sky130_fd_sc_hd__ff_n40C_1v95
}
foreach {corner library} $corners {
  read_liberty $pdk_ref/sky130_fd_sc_hd/lib/$library.lib
}
read_liberty $sram_lib
read_db $database
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
foreach {corner library} $corners {
  define_scene $corner -mode func -liberty [list $pdk_ref/sky130_fd_sc_hd/lib/$library.lib $sram_lib]
}

# on an extraction, each corner also under the crosstalk bound: coupling doubled on late arrivals and
# grounded on early ones; the scenes with separate late and early reads come last
set readings as_extracted
if {$spef_prefix ne ""} {
  set readings {as_extracted bound}
  foreach {corner library} $corners {
    define_scene ${corner}_bound -mode func -liberty [list $pdk_ref/sky130_fd_sc_hd/lib/$library.lib $sram_lib]
  }
}
set_propagated_clock [all_clocks]

# parasitics from the extraction where there is one, else from the placement
if {$spef_prefix ne ""} {
  foreach {corner library} $corners {
    read_spef -corner $corner $spef_prefix$corner.spef
  }
  foreach {corner library} $corners {
    read_spef -corner ${corner}_bound -max -coupling_reduction_factor 2 $spef_prefix$corner.spef
    read_spef -corner ${corner}_bound -min -coupling_reduction_factor 0 $spef_prefix$corner.spef
  }
} else {
  estimate_parasitics -placement
}

# early and late rising-edge arrival at a pin
proc arrivals {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "sram_skew: no rising clk arrival at $pin in $scene: $text"
  }
  return [list $early $late]
}

# midway between early and late, as the port budgets count it
proc arrival {pin corner} {
  lassign [arrivals $pin $corner] early late
  return [expr {($early + $late) / 2.0}]
}

# the late less the early arrival from the rising clock edge at the output that drives the last clock
# net shared by two pins, the pessimism that the bound would otherwise count on the shared path; an
# inverting tree turns that edge into a falling one on some nets
proc edge_spread {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  foreach line [split $text \n] {
    if {[regexp {^\(clk \^\)} $line]} {
      foreach {- early late} [regexp -all -inline {[rf] (-?[0-9]+\.[0-9]+):(-?[0-9]+\.[0-9]+)} $line] {
        return [expr {$late - $early}]
      }
    }
  }
  error "sram_skew: no clk arrival at $pin in $scene: $text"
}

set credits [dict create]
proc shared_credit {first second scene} {
  set first_chain [clock_chain $first]
  set second_chain [clock_chain $second]
  set shared ""
  foreach a $first_chain b $second_chain {
    if {$a ne $b || $a eq ""} {
      break
    }
    set shared $a
  }
  if {$shared eq ""} {
    error "sram_skew: $first and $second share no clock net"
  }
  set key [list [$shared getName] $scene]
  if {![dict exists $::credits $key]} {
    dict set ::credits $key 0.0
    foreach iterm [$shared getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set ::credits $key [edge_spread [$iterm getName] $scene]
        break
      }
    }
  }
  return [dict get $::credits $key]
}

# registers fed by dout1, through buffers and inverters that repair may have put in
proc capture_registers {inst} {
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set cell [$load getInst]
        if {[$cell findITerm CLK] ne "NULL"} {
          lappend registers $cell
        } elseif {[[$cell getMaster] getName] ne $::sram_master} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $registers]
}

set block [ord::get_db_block]
set failures 0
set checked 0
set channel [open $report w]
puts $channel [format "%-40s %-8s %-12s %8s %8s %8s %8s %8s  %s" sram corner reading clk1_ns first_ns last_ns lag_ns lead_ns result]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  set registers [capture_registers $inst]
  if {[llength $registers] == 0} {
    puts $channel "$name has no capture register on dout1"
    incr failures
    continue
  }
  foreach {corner library} $corners {
    foreach reading $readings {
      if {$reading eq "as_extracted"} {
        set clock [arrival $name/clk1 $corner]
        set times {}
        foreach register $registers {
          lappend times [arrival [$register getName]/CLK $corner]
        }
        set first [tcl::mathfunc::min {*}$times]
        set last [tcl::mathfunc::max {*}$times]
        set lag [expr {$last - $clock}]
        set lead [expr {$clock - $first}]
      } else {
        # lag: clk1 early against the capture clocks late; lead: the converse
        lassign [arrivals $name/clk1 ${corner}_bound] clock_early clock_late
        set clock [expr {($clock_early + $clock_late) / 2.0}]
        set lag -1e9
        set lead -1e9
        set first 1e9
        set last -1e9
        foreach register $registers {
          lassign [arrivals [$register getName]/CLK ${corner}_bound] early late
          set credit [shared_credit $name/clk1 [$register getName]/CLK ${corner}_bound]
          set lag [expr {max($lag, $late - $clock_early - $credit)}]
          set lead [expr {max($lead, $clock_late - $early - $credit)}]
          set first [expr {min($first, $early)}]
          set last [expr {max($last, $late)}]
        }
      }
      set result pass
      if {$lag > $lag_limit || $lead > $lead_limit} {
        set result FAIL
        incr failures
      }
      incr checked
      puts $channel [format "%-40s %-8s %-12s %8.3f %8.3f %8.3f %8.3f %8.3f  %s (%d registers)" \
        $name $corner $reading $clock $first $last $lag $lead $result [llength $registers]]
    }
  }
}
if {$checked == 0} {
  puts $channel "no SRAM of $sram_master in $database"
  incr failures
}
puts $channel [format "readings: %s. Under the bound, each capture register's lag and lead lose the late less the early" \
  [join $readings {, }]]
puts $channel "arrival where its clock and clk1 part; clk1 and first/last columns there are the mean, earliest and latest."
puts $channel [format "lag limit %.2f ns, lead limit %.2f ns: %s" $lag_limit $lead_limit \
  [expr {$failures ? "FAIL, $failures SRAM corners over" : "PASS"}]]
close $channel

set channel [open $report]
puts [read $channel]
close $channel
exit [expr {$failures ? 1 : 0}]
