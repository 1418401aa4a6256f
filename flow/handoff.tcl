source [file dirname [info script]]/settings.tcl

set final_dir $::env(FINAL_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set sdc_dir $::env(HANDOFF_SDC_DIR)
set step $::env(HANDOFF_STEP)
if {$step ni {views timing constraints check check_timing}} {
  error "unknown step $step"
}
file mkdir $handoff_dir

# extraction of each corner, as the final stage names its parasitics
set extractions {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}

# the constraints come without their input driver, which the chip's own cells replace and which the
# timing model would otherwise count into every arc; port budgets count from the clock tree's arrivals,
# so the parasitics are read ahead of them
proc read_constraints {corner mode} {
  read_liberty $::pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty $::sram_lib
  read_db $::final_dir/osrad.odb
  read_spef $::final_dir/osrad_[dict get $::extractions $corner].spef
  set ::clock_tree_built 1
  read_sdc $::sdc_dir/osrad_$mode.sdc
  set_propagated_clock [all_clocks]
}

if {$step eq "views"} {
  read_db $final_dir/osrad.odb

  write_abstract_lef {*}$::env(HANDOFF_ABSTRACT_OPTIONS) $handoff_dir/osrad.lef

  # physical cells have supply pins only; antenna diodes stay, because the parasitics name their pins
  set physical_cells {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0} {
        lappend physical_cells [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_cells $handoff_dir/osrad.v
}

if {$step eq "timing"} {
  set corner $::env(HANDOFF_CORNER)
  read_constraints $corner func
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name osrad_$corner -cell_name osrad $handoff_dir/osrad_$corner.lib

  # the copy keeps its source's time, which would leave it older than this script
  set spef $handoff_dir/osrad_$corner.spef
  file copy -force $final_dir/osrad_[dict get $extractions $corner].spef $spef
  file mtime $spef [clock seconds]
}

if {$step eq "constraints"} {
  set mode $::env(HANDOFF_MODE)
  read_constraints ss_100C_1v60 $mode
  write_sdc $handoff_dir/osrad_$mode.sdc
}

# every view against the pin order, which is read from the final DEF
proc compare {view expected found} {
  foreach name [lsort [dict keys $expected]] {
    if {![dict exists $found $name]} {
      lappend ::failures "$view lacks $name"
    } elseif {[dict get $found $name] ne [dict get $expected $name]} {
      lappend ::failures "$view gives $name as [dict get $found $name], the DEF as [dict get $expected $name]"
    }
  }
  foreach name [lsort [dict keys $found]] {
    if {![dict exists $expected $name]} {
      lappend ::failures "$view has $name, which the DEF lacks"
    }
  }
  puts "check: $view, [dict size $found] pins"
}

if {$step in {check check_timing}} {
  set failures {}
  set stream [open $::env(HANDOFF_PINS)]
  gets $stream
  set directions {}
  set shapes {}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] name direction use edge order position layer x1 y1 x2 y2
    dict set directions $name $direction
    dict lappend shapes $name [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { format %.3f $value }]]
  }
  close $stream
  set signal_directions [dict filter $directions script {name direction} {
    expr {$name ni {VPWR VGND}}
  }]
}

if {$step eq "check"} {
  # netlist, linked against the cell and SRAM views
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_liberty $slow_lib
  read_liberty $sram_lib
  read_verilog $handoff_dir/osrad.v
  link_design osrad
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    dict set found [$bterm getName] [string tolower [$bterm getIoType]]
  }
  compare netlist $signal_directions $found

  # abstract, pin shapes to the nanometre
  read_lef $handoff_dir/osrad.lef
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster osrad]
  if {$master eq "NULL"} {
    lappend failures "the abstract has no macro osrad"
  } else {
    set found_directions {}
    set found_shapes {}
    foreach mterm [$master getMTerms] {
      dict set found_directions [$mterm getName] [string tolower [$mterm getIoType]]
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            format %.3f [expr {$value / double($dbu)}]
          }]
          lappend boxes [list [[$box getTechLayer] getName] {*}$corners]
        }
      }
      dict set found_shapes [$mterm getName] [lsort $boxes]
    }
    compare abstract $directions $found_directions
    compare "abstract pin shapes" [dict map {name boxes} $shapes { lsort $boxes }] $found_shapes
  }
}

# each timing view in a session of its own, since a second library with the same cell would lend it the
# first one's pins
if {$step eq "check_timing"} {
  set corner $::env(HANDOFF_CORNER)
  read_liberty $handoff_dir/osrad_$corner.lib
  set found {}
  foreach pin [get_lib_pins -quiet osrad_$corner/osrad/*] {
    dict set found [get_name $pin] [get_property $pin direction]
  }
  compare "timing view $corner" $signal_directions $found
}

if {$step in {check check_timing}} {
  foreach failure $failures {
    puts "check: $failure"
  }
  if {[llength $failures]} {
    exit 1
  }
  puts "check: the views agree with the DEF"
}
