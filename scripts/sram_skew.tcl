source [file dirname [info script]]/../flow/settings.tcl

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
set_propagated_clock [all_clocks]

# parasitics from the extraction where there is one, else from the placement
if {$spef_prefix ne ""} {
  foreach {corner library} $corners {
    read_spef -corner $corner $spef_prefix$corner.spef
  }
} else {
  estimate_parasitics -placement
}

# rising-edge arrival at a pin, midway between early and late, as the port budgets count it
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "sram_skew: no rising clk arrival at $pin in $corner: $text"
  }
  return [expr {($early + $late) / 2.0}]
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
puts $channel [format "%-40s %-8s %8s %8s %8s %8s %8s  %s" sram corner clk1_ns first_ns last_ns lag_ns lead_ns result]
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
    set clock [arrival $name/clk1 $corner]
    set times {}
    foreach register $registers {
      lappend times [arrival [$register getName]/CLK $corner]
    }
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    set lag [expr {$last - $clock}]
    set lead [expr {$clock - $first}]
    set result pass
    if {$lag > $lag_limit || $lead > $lead_limit} {
      set result FAIL
      incr failures
    }
    incr checked
    puts $channel [format "%-40s %-8s %8.3f %8.3f %8.3f %8.3f %8.3f  %s (%d registers)" \
      $name $corner $clock $first $last $lag $lead $result [llength $registers]]
  }
}
if {$checked == 0} {
  puts $channel "no SRAM of $sram_master in $database"
  incr failures
}
puts $channel [format "lag limit %.2f ns, lead limit %.2f ns: %s" $lag_limit $lead_limit \
  [expr {$failures ? "FAIL, $failures SRAM corners over" : "PASS"}]]
close $channel

set channel [open $report]
puts [read $channel]
close $channel
exit [expr {$failures ? 1 : 0}]
