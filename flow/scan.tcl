source [file dirname [info script]]/settings.tcl

set step $::env(SCAN_STEP)

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock root port of a register, through clock gates, buffers and inverters
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return none
    }
    set inst [$iterm getInst]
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

# a register whose output only feeds the next one's data input stays in front of it, so that a
# synchronizer's first stage is never the last of a chain
proc successor {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return NULL
  }
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "D" || [[$load getInst] findITerm SCD] eq "NULL"} {
    return NULL
  }
  return [$load getInst]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc units_of {registers} {
  set heads [dict create]
  foreach inst $registers {
    dict set heads $inst 1
  }
  foreach inst $registers {
    set next [successor $inst]
    if {$next ne "NULL" && [dict exists $heads $next]} {
      dict set heads $next 0
    }
  }
  set units {}
  foreach inst $registers {
    if {![dict get $heads $inst]} {
      continue
    }
    set unit [list $inst]
    set next [successor $inst]
    while {$next ne "NULL" && [dict exists $heads $next] && $next ni $unit} {
      lappend unit $next
      set next [successor $next]
    }
    lappend units [concat [location $inst] [list $unit]]
  }
  return $units
}

# serpentine through rows of the given height
proc serpentine {units} {
  set rows [dict create]
  foreach unit $units {
    dict lappend rows [expr {int([lindex $unit 1] / $::scan_row_height)}] $unit
  }
  set order {}
  set flip 0
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -real -index 0 [dict get $rows $row]]
    if {$flip} {
      set sorted [lreverse $sorted]
    }
    set flip [expr {!$flip}]
    lappend order {*}$sorted
  }
  # the chain ends on a register of the main tree: an SRAM's capture registers take its gated clock,
  # later than the other port registers, and one at a chain's end set the port skew to 0.547 ns
  # against 0.5 (run R5)
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![string match *_capture* [[lindex $order $last 2 end] getName]]} {
      break
    }
  }
  if {$last >= 0} {
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  }
  set registers {}
  foreach unit $order {
    lappend registers {*}[lindex $unit 2]
  }
  return $registers
}

if {$step eq "swap"} {
  read_db $pnr_dir/1_floorplan.odb
  load_views
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]

  # swap every register for its scan twin, net by net
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    set twin [$db findMaster [regsub {__(e?df)} [$master getName] {__s\1}]]
    if {$twin eq "NULL" || $twin eq $master} {
      continue
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  puts "scan: $swapped registers swapped"
  write_db $pnr_dir/2_scan.odb
  write_def $pnr_dir/2_scan.def
} else {
  read_db $pnr_dir/4_grid.odb
  load_views
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # first global placement, only for the register locations
  global_placement -density $place_density

  # registers by clock root
  set roots {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend roots $root $inst
  }
  foreach root [dict keys $roots] {
    puts "scan: [llength [dict get $roots $root]] registers on $root"
  }
  foreach root [dict keys $roots] {
    if {$root ni {clk ring_clk}} {
      error "scan: registers clocked from $root"
    }
  }

  # pixel domain: strips of equal length, west to east
  set chains [dict create]
  set pixel_units [lsort -real -index 0 [units_of [dict get $roots clk]]]
  set pixel_chains [expr {$scan_chains - 1}]
  set total [llength [dict get $roots clk]]
  set strip {}
  set count 0
  set chain 0
  foreach unit $pixel_units {
    lappend strip $unit
    incr count [llength [lindex $unit 2]]
    if {$count >= ($chain + 1) * $total / double($pixel_chains) && $chain < $pixel_chains - 1} {
      dict set chains $chain [serpentine $strip]
      set strip {}
      incr chain
    }
  }
  dict set chains $chain [serpentine $strip]
  dict set chains $scan_ring_chain [serpentine [units_of [dict get $roots ring_clk]]]

  # stitch
  dict for {chain registers} $chains {
    set net [port_net "scan_in\[$chain\]"]
    foreach inst $registers {
      [$inst findITerm SCD] connect $net
      set q [$inst findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]__q"]
        $q connect $net
      }
    }
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      set tie [driver $old]
      if {[llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
        if {$tie ne "NULL"} {
          $tie disconnect
        }
        odb::dbNet_destroy $old
      }
    }
    $bterm connect $net
    puts [format "scan: chain %2d  %5d registers  last %s" $chain [llength $registers] [[lindex $registers end] getName]]
  }

  # tie cells left without a load
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }

  write_db $pnr_dir/5_chains.odb
  write_def $pnr_dir/5_chains.def
}
