source [file dirname [info script]]/../flow/settings.tcl

set target_utilization 0.58
set target_aspect 1.5
set target_chains 16
set utilization_tolerance 0.01
set aspect_tolerance 0.005
set size_tolerance 1.0
set scan_enable_fanout 64

# open items, rows 'check_floorplan ITEM reason' of the pending list
set pending [dict create]
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] \n] {
    if {[regexp {^check_floorplan\s+(\S+)\s*(.*)$} $line -> item reason]} {
      dict set pending $item [string trim $reason]
    }
  }
  close $channel
}

set passed 0
set failed 0
set open 0
set checked [dict create]
proc verdict {ok item detail} {
  dict set ::checked $item $ok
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
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc is_sequential {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$::env(CHECK_PART) eq "netlist"} {
  # settings
  verdict [expr {$starting_utilization == $target_utilization}] settings_utilization "starting_utilization $starting_utilization"
  verdict [expr {$aspect_ratio == $target_aspect}] settings_aspect "aspect_ratio $aspect_ratio"
  verdict [expr {$signal_layers eq "met1-met4"}] settings_signal_layers "signal layers $signal_layers"
  verdict [expr {$supply_layers eq "met4 met5"}] settings_supply_layers "supply layers $supply_layers"
  verdict [expr {$scan_chains == $target_chains}] settings_chains "$scan_chains chains"

  # starting utilization on the scan-inserted netlist, before placement buffering
  set cell_area 0.0
  set keepout_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      set keepout_area [expr {$keepout_area + ([microns [$box dx]] + 2 * $macro_halo_x) \
        * ([microns [$box dy]] + $macro_edge_gap + $macro_halo_y)}]
    } elseif {[$master getType] eq "CORE"} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set core [$block getCoreArea]
  set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $keepout_area}]
  set utilization [expr {$cell_area / $free_area}]
  verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
    [format "%.1f%% of %.0f um2 free core (cells %.0f um2), target %.0f%%" [expr {100 * $utilization}] \
    $free_area $cell_area [expr {100 * $target_utilization}]]
} else {
  # the placed design
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] aspect \
    [format "die %.2f x %.2f um, aspect %.4f" [microns [$die dx]] [microns [$die dy]] $aspect]

  # macros: rows, slots, orientation and pin sides
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  verdict [expr {[llength $macros] == 12}] macro_count "[llength $macros] macros"
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set rows(north) {}
  set rows(south) {}
  foreach inst $macros {
    set box [$inst getBBox]
    set row [expr {[$box yMin] > $middle ? "north" : "south"}]
    lappend rows($row) [list [$box xMin] $inst]
    regexp {u_stage(\d+)\W.*(u_img0|u_img1|u_grad_a|u_grad_b|u_tensor_a|u_tensor_b)\W} [$inst getName] -> stage role
    set expected_row [expr {[lsearch $macro_slots(north) $role] >= 0 ? "north" : "south"}]
    set name [$inst getName]
    verdict [expr {$row eq $expected_row}] macro_row "$name in the $row row"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro_fixed "$name [$inst getPlacementStatus]"

    # write port controls face the band, data pins face the channels, read controls face the core edge
    set sides {}
    foreach pin {clk0 din0[0] dout1[0] csb1} {
      set pin_box [[$inst findITerm $pin] getBBox]
      set gaps [list [expr {[$pin_box xMin] - [$box xMin]}] [expr {[$box xMax] - [$pin_box xMax]}] \
        [expr {[$pin_box yMin] - [$box yMin]}] [expr {[$box yMax] - [$pin_box yMax]}]]
      lappend sides [lindex {west east south north} [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]]
    }
    set band_side [expr {$row eq "north" ? "south" : "north"}]
    set edge_side [expr {$row eq "north" ? "north" : "south"}]
    verdict [expr {[lindex $sides 0] eq $band_side && [lindex $sides 1] in {west east} \
      && [lindex $sides 2] in {west east} && [lindex $sides 3] eq $edge_side}] macro_pin_sides \
      "$name clk0 [lindex $sides 0], din0 [lindex $sides 1], dout1 [lindex $sides 2], csb1 [lindex $sides 3]"
  }

  # stage 0 on the west three columns and stage 1 on the east three, slots in the plan's order
  foreach row {north south} {
    set column 0
    foreach entry [lsort -integer -index 0 $rows($row)] {
      set inst [lindex $entry 1]
      regexp {u_stage(\d+)\W.*(u_img0|u_img1|u_grad_a|u_grad_b|u_tensor_a|u_tensor_b)\W} [$inst getName] -> stage role
      set expected [expr {$stage * 3 + [lsearch $macro_slots($row) $role]}]
      verdict [expr {$column == $expected}] macro_slot "[$inst getName] in $row column $column"
      verdict [expr {[$inst getOrient] eq [lindex $macro_orient($row) $column]}] macro_orientation \
        "[$inst getName] [$inst getOrient]"
      incr column
    }
  }

  # channels and the gap to the core edge
  foreach row {north south} {
    set boxes {}
    foreach entry [lsort -integer -index 0 $rows($row)] {
      lappend boxes [[lindex $entry 1] getBBox]
    }
    set gaps [list [microns [expr {[[lindex $boxes 0] xMin] - [$core xMin]}]]]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
      lappend gaps [microns [expr {[[lindex $boxes $i] xMin] - [[lindex $boxes $i-1] xMax]}]]
    }
    lappend gaps [microns [expr {[$core xMax] - [[lindex $boxes end] xMax]}]]
    # every channel carries its nets at no more than the density that routed, the end channels with the
    # die margin beside them
    set last [expr {[llength $gaps] - 1}]
    set i 0
    foreach gap $gaps nets $channel_nets($row) {
      set width [expr {$i == 0 || $i == $last ? $gap + [microns [$core xMin]] : $gap}]
      set density [expr {$nets / $width}]
      verdict [expr {$density <= $channel_density_max}] channel_width \
        [format "%s channel %d %.2f um, %d nets at %.2f per um, at most %.2f" $row $i $gap $nets $density $channel_density_max]
      incr i
    }
    foreach box $boxes {
      if {$row eq "north"} {
        set gap [microns [expr {[$core yMax] - [$box yMax]}]]
      } else {
        set gap [microns [expr {[$box yMin] - [$core yMin]}]]
      }
      verdict [expr {abs($gap - $macro_edge_gap) <= $size_tolerance}] core_edge_gap [format "%s row %.2f um" $row $gap]
    }
  }

  # keep-outs: no cell but taps within a macro's halo
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set outline [$macro getBBox]
      set hx [expr {round($macro_halo_x * $dbu)}]
      set hy [expr {round($macro_halo_y * $dbu)}]
      if {[$box xMax] > [$outline xMin] - $hx && [$box xMin] < [$outline xMax] + $hx
          && [$box yMax] > [$outline yMin] - $hy && [$box yMin] < [$outline yMax] + $hy} {
        incr intruders
        break
      }
    }
  }
  verdict [expr {$intruders == 0}] keepouts "$intruders cells inside a macro halo"

  # pin sides
  proc pin_edge {bterm} {
    set box [$bterm getBBox]
    set die $::die
    set gaps [list [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}] \
      [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}]]
    return [lindex {west east south north} [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]]
  }
  foreach row {north south} {
    set row_boxes($row) {}
    foreach entry [lsort -integer -index 0 $rows($row)] {
      lappend row_boxes($row) [[lindex $entry 1] getBBox]
    }
  }
  proc inside_channel {box row index} {
    set x0 [[lindex $::row_boxes($row) $index-1] xMax]
    set x1 [[lindex $::row_boxes($row) $index] xMin]
    return [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1}]
  }
  set middle [expr {[llength $row_boxes(north)] / 2}]
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    set box [$bterm getBBox]
    switch -glob $name {
      s_axis_* {set ok [expr {$edge eq "west"}]}
      m_axis_* {set ok [expr {$edge eq "east"}]}
      ring_out_* {set ok [expr {$edge eq "north" && [inside_channel $box north [expr {$middle + 1}]]}]}
      ring_* {set ok [expr {$edge eq "north" && [inside_channel $box north [expr {$middle - 1}]]}]}
      default {set ok [expr {$edge eq "south" && [inside_channel $box south $middle]}]}
    }
    foreach pin [$bterm getBPins] {
      foreach pin_box [$pin getBoxes] {
        if {[[$pin_box getTechLayer] getName] ni {met2 met3 met4}} {
          set ok 0
        }
      }
    }
    if {!$ok} {
      lappend wrong "$name ($edge)"
    }
  }
  verdict [expr {[llength $wrong] == 0}] pin_sides "[llength $wrong] ports off their edge, channel or layers [lrange $wrong 0 4]"

  # supply wiring on met1 rails and met4 and met5 straps only
  set supply_layers_used {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getWireShapeType] ne "DRCFILL"} {
          set layer [[$wire getTechLayer] getName]
          if {$layer ni $supply_layers_used} {
            lappend supply_layers_used $layer
          }
        }
      }
    }
  }
  set supply_layers_used [lsort $supply_layers_used]
  verdict [expr {$supply_layers_used eq [lsort [concat met1 $supply_layers]]}] supply_wiring "supply shapes on $supply_layers_used"

  # scan chains
  proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        return none
      }
      set inst [$driver getInst]
      set upstream [$inst findITerm CLK]
      if {$upstream eq "NULL"} {
        set upstream [$inst findITerm A]
      }
      if {$upstream eq "NULL" || [$upstream getNet] eq "NULL"} {
        return none
      }
      set net [$upstream getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
  }

  # a register that samples another clock's register is a synchronizer's first stage, and so is one
  # with an asynchronous reset or set that samples a constant (a reset synchronizer); a register
  # without either that samples a constant only holds it, as synthesis keeps such bits of a pipeline
  proc first_stage {inst root} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
      return 1
    }
    set asynchronous 0
    foreach pin {RESET_B SET_B} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set asynchronous 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] eq $::tie_master} {
          return $asynchronous
        }
        if {[is_sequential $driver] && [clock_root [[$driver findITerm CLK] getNet]] ne $root} {
          return 1
        }
      }
    }
    return 0
  }

  # scan inputs and ports that a net reaches, through the buffers and inverters that repair added
  # (bufbuf is the library's two-stage buffer, which repair uses for large loads)
  proc downstream {net} {
    set registers {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend registers $inst
        } elseif {[regexp {__(buf|bufbuf|inv|bufinv|clkbuf|clkinv|clkinvlp)_\d+$} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    return [list $registers $ports]
  }

  set on_chain [dict create]
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set roots {}
    set last NULL
    set broken ""
    set ends_at_port 0
    while {$net ne "NULL"} {
      lassign [downstream $net] registers ports
      set ends_at_port [expr {"scan_out\[$chain\]" in $ports}]
      if {[llength $registers] > 1} {
        set broken "forks after [$net getName]"
        break
      }
      if {[llength $registers] == 0} {
        break
      }
      set next [lindex $registers 0]
      if {[dict exists $on_chain $next]} {
        set broken "loops at [$next getName]"
        break
      }
      dict set on_chain $next $chain
      set root [clock_root [[$next findITerm CLK] getNet]]
      if {$root ni $roots} {
        lappend roots $root
      }
      incr length
      set last $next
      set net [[$next findITerm Q] getNet]
    }
    set expected_root [expr {$chain == $scan_ring_chain ? "ring_clk" : "clk"}]
    verdict [expr {$broken eq "" && $ends_at_port && $length > 0}] chain_$chain "$length registers, scan_in to scan_out $broken"
    verdict [expr {$roots eq [list $expected_root]}] chain_${chain}_clock "clocks $roots"
    if {$last ne "NULL"} {
      verdict [expr {![first_stage $last [lindex $roots 0]]}] chain_${chain}_end "last [$last getName]"
    }
  }
  set missing 0
  set without_enable 0
  set enable_roots [dict create]
  set scan_enable [[$block findBTerm scan_en] getNet]
  foreach inst [$block getInsts] {
    if {[is_sequential $inst]} {
      if {![dict exists $on_chain $inst]} {
        incr missing
      }
      set enable [[$inst findITerm SCE] getNet]
      if {$enable eq "NULL"} {
        incr without_enable
      } else {
        if {![dict exists $enable_roots $enable]} {
          dict set enable_roots $enable [clock_root $enable]
        }
        if {[dict get $enable_roots $enable] ne "scan_en"} {
          incr without_enable
        }
      }
    }
  }
  verdict [expr {$missing == 0}] chains_complete "$missing scan registers on no chain"
  verdict [expr {$without_enable == 0}] scan_enable_connected "$without_enable scan registers without scan_en"
  set fanout 0
  foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} {
      incr fanout
    }
  }
  verdict [expr {$fanout <= $scan_enable_fanout}] scan_enable_buffered "scan_en port drives $fanout pins"
}

# a pending row must still cover a failing item of this session
dict for {item ok} $checked {
  if {$ok && [dict exists $pending $item]} {
    incr failed
    puts "FAIL pending: nothing fails under the row check_floorplan $item, remove the row"
  }
}

puts "$passed passed, $failed failed, $open open"
if {$failed} {
  error "floorplan check: $failed failed"
}
