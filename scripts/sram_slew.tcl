source [file dirname [info script]]/../flow/settings.tcl

set database $::env(SLEW_DATABASE)
set spef_prefix $::env(SLEW_SPEF_PREFIX)
set report $::env(SLEW_REPORT)
set shift_sdc_file $::env(SHIFT_SDC_FILE)

# the view characterizes its inputs up to 0.04 ns only, with flat setup and hold tables, and gives
# 0.5 ns as its default limit; a slower input is past anything the view can represent
set slew_limit 0.5
set listed 10

# both modes at the three sign-off corners, each with its extraction
set modes {func shift}
set corners {
  ss_100C_1v60 slow
  tt_025C_1v80 typical
  ff_n40C_1v95 fast
}

set lines {}
set failures {}
proc fail {text} {
  lappend ::failures $text
}

set inputs [list $database $sram_lib $sdc_file $shift_sdc_file]
foreach {corner extraction} $corners {
  lappend inputs $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib $spef_prefix$extraction.spef
}
foreach file $inputs {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}

# worst rising or falling slew at a pin in one scene
proc pin_slew {pin scene} {
  with_output_to_variable text [list report_slews -scenes $scene -digits 4 $pin]
  set number {([0-9]+\.[0-9]+)}
  if {![regexp "\\^ $number:$number v $number:$number" $text -> rise_min rise_max fall_min fall_max]} {
    error "no slew parsed at $pin in $scene: [string trim $text]"
  }
  return [tcl::mathfunc::max $rise_min $rise_max $fall_min $fall_max]
}

# a net that an extraction lacks keeps no wire at all, and its slew would pass unseen
proc require_extraction {pin scene} {
  set net [get_nets -of_objects [get_pins $pin]]
  with_output_to_variable text [list report_net -scene $scene -digits 6 $net]
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> capacitance] || $capacitance <= 0.0} {
    error "no extracted wire on the net of $pin in $scene"
  }
}

if {![llength $failures]} {
  set error [catch {
    foreach {corner extraction} $corners {
      read_liberty $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    }
    read_liberty $sram_lib
    read_db $database
    set ::clock_tree_built 1
    read_sdc -mode func $sdc_file
    read_sdc -mode shift $shift_sdc_file
    foreach mode $modes {
      foreach {corner extraction} $corners {
        define_scene ${mode}_$corner -mode $mode \
          -liberty [list $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib $sram_lib]
      }
    }
    foreach mode $modes {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
    foreach mode $modes {
      foreach {corner extraction} $corners {
        read_spef -corner ${mode}_$corner $spef_prefix$extraction.spef
      }
    }

    # signal inputs of every SRAM, clocks aside
    set block [ord::get_db_block]
    set macros 0
    set pins {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $sram_master} {
        continue
      }
      incr macros
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$mterm getName] in {clk0 clk1}} {
          continue
        }
        set pin [$inst getName]/[$mterm getName]
        if {[$iterm getNet] eq "NULL"} {
          fail "$pin has no net"
          continue
        }
        lappend pins $pin
      }
    }
    if {$macros == 0 || [llength $pins] == 0} {
      fail "no signal input of $sram_master in $database"
    }

    foreach pin $pins {
      foreach mode $modes {
        foreach {corner extraction} $corners {
          require_extraction $pin ${mode}_$corner
          set slew($pin,$mode,$corner) [pin_slew $pin ${mode}_$corner]
        }
      }
    }
  } message]
  if {$error} {
    fail "check stopped: $message"
  }
}

lappend lines "SRAM signal input slew against $slew_limit ns"
lappend lines "database    $database"
lappend lines "parasitics  ${spef_prefix}{slow,typical,fast}.spef"
lappend lines "SRAM view   $sram_lib (the flow's run-time view; slews do not depend on its limits)"
lappend lines "constraints $sdc_file (func), $shift_sdc_file (shift)"

if {![llength $failures]} {
  lappend lines "pins        [llength $pins] signal inputs (din0, addr0, wmask0, csb0, web0, addr1, csb1) of $macros SRAMs"
  lappend lines ""
  lappend lines [format "%-14s %-6s %9s %10s  %s" corner mode worst_ns pins_over worst_pin]
  foreach {corner extraction} $corners {
    foreach mode $modes {
      set worst 0.0
      set worst_pin ""
      set over 0
      foreach pin $pins {
        set value $slew($pin,$mode,$corner)
        if {$value > $worst} {
          set worst $value
          set worst_pin $pin
        }
        if {$value > $slew_limit} {
          incr over
        }
      }
      lappend lines [format "%-14s %-6s %9.3f %10d  %s" $corner $mode $worst $over $worst_pin]
      if {$over > 0} {
        fail "$over pins over $slew_limit ns at $corner in $mode, worst [format %.3f $worst] ns at $worst_pin"
      }
    }
  }

  foreach {corner extraction} $corners {
    set rows {}
    foreach pin $pins {
      set func $slew($pin,func,$corner)
      set shift $slew($pin,shift,$corner)
      lappend rows [list [expr {max($func, $shift)}] $func $shift $pin]
    }
    lappend lines ""
    lappend lines "worst $listed pins at $corner"
    lappend lines [format "%9s %9s %9s  %s" worst_ns func_ns shift_ns pin]
    foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$listed - 1}]] {
      lassign $row worst func shift pin
      lappend lines [format "%9.3f %9.3f %9.3f  %s" $worst $func $shift $pin]
    }
  }
}

lappend lines ""
foreach failure $failures {
  lappend lines "FAIL $failure"
}
if {[llength $failures]} {
  lappend lines "sram slew: FAIL"
} else {
  lappend lines "sram slew: PASS, every SRAM signal input within $slew_limit ns in both modes at every corner"
}

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
