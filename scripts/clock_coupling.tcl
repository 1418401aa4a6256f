source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/clock_chain.tcl

set layout $::env(CLOCK_COUPLING_DEF)
set report_file $::env(CLOCK_COUPLING_REPORT)
set reference_file $::env(CLOCK_COUPLING_REFERENCE)
set started [clock seconds]
file delete $report_file

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_def $layout
set_cut_resistance

# the slow corner's rules as the flow extracts, but with no merging of wire into longer RC segments, so
# that every segment and the coupling capacitors at its node lie on one layer; the totals equal the
# flow's extraction (R11 revision A: 9,586.0 fF of coupling in both)
extract_parasitics -ext_model_file $extraction_rules.max.calibre -max_res 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

# each RC segment's wire shapes, in the order the extractor walks them: a segment ends at the shape
# whose junction is its target node
proc segment_layers {net} {
  set ends [dict create]
  foreach segment [$net getRSegs] {
    dict set ends [$segment getShapeId] $segment
  }
  set layers [dict create]
  set iterator [odb::dbWirePathItr]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $::path]} {
    set pending {}
    while {[$iterator getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      if {![$shape isVia]} {
        lappend pending [list [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]]
      }
      set junction [$::path_shape cget -junction_id]
      if {[dict exists $ends $junction]} {
        dict lappend layers $junction {*}$pending
        set pending {}
      }
    }
    if {[llength $pending]} {
      incr ::loose_shapes [llength $pending]
    }
  }
  return [list $ends $layers]
}

proc add {table key values} {
  upvar $table sums
  if {![dict exists $sums $key]} {
    dict set sums $key [lrepeat [llength $values] 0.0]
  }
  dict set sums $key [lmap old [dict get $sums $key] new $values {expr {$old + $new}}]
}

set loose_shapes 0
set split_coupling 0.0
set via_coupling 0.0
set by_layer [dict create]
set by_level [dict create]
set by_level_layer [dict create]
set by_rule [dict create]
set totals [dict create]
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr nets
  set level 0
  set root [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set chain [clock_chain [$iterm getName]]
      set level [expr {[llength $chain] - 1}]
      set root [[lindex $chain 0] getName]
      break
    }
  }
  set rule [expr {[$net getNonDefaultRule] eq "NULL" ? "default" : [[$net getNonDefaultRule] getName]}]
  set sta_net [get_nets -quiet [$net getName]]
  if {[llength $sta_net] != 1} {
    error "clock coupling: the timer finds [llength $sta_net] nets named [$net getName]"
  }
  set pins [expr {[sta::Net_pin_capacitance $sta_net $scene max] * 1e15}]
  set net_wire 0.0
  set net_coupling 0.0
  set net_length 0.0
  if {[$net getWire] ne "NULL"} {
    lassign [segment_layers $net] ends layers
    dict for {junction segment} $ends {
      set ground [$segment getCapacitance 0 0.0]
      set coupling 0.0
      foreach capacitor [[$segment getTargetCapNode] getCCSegs] {
        set coupling [expr {$coupling + [$capacitor getCapacitance 0]}]
      }
      set net_wire [expr {$net_wire + $ground + $coupling}]
      set net_coupling [expr {$net_coupling + $coupling}]
      set lengths [dict create]
      if {[dict exists $layers $junction]} {
        foreach item [dict get $layers $junction] {
          dict incr lengths {*}$item
        }
      }
      if {[dict size $lengths] == 0} {
        set via_coupling [expr {$via_coupling + $coupling}]
        dict set lengths via 0
      }
      if {[dict size $lengths] > 1} {
        set split_coupling [expr {$split_coupling + $coupling}]
      }
      set length [tcl::mathop::+ {*}[dict values $lengths]]
      set net_length [expr {$net_length + $length / double($dbu)}]
      dict for {layer part} $lengths {
        set share [expr {$length > 0 ? double($part) / $length : 1.0 / [dict size $lengths]}]
        set values [list [expr {$part / double($dbu)}] [expr {$share * ($ground + $coupling)}] [expr {$share * $coupling}]]
        add by_layer $layer $values
        add by_level_layer [list $root $level $layer] $values
        add by_rule [list $rule $layer] $values
      }
    }
  }
  add by_level [list $root $level] [list 1 $net_length $net_wire $net_coupling $pins]
  add totals all [list $net_wire $net_coupling $pins]
}

# figures of the flow's crosstalk bound on the same layout, when it has run
set reference "not compared: no $reference_file"
if {[file readable $reference_file]} {
  set channel [open $reference_file]
  set text [read $channel]
  close $channel
  if {[regexp {(\d+) nets: coupling ([0-9.]+) fF of ([0-9.]+) fF extracted \(([0-9.]+)%\)} $text -> count coupled wired share]} {
    set reference "$reference_file gives $count nets, $coupled fF of $wired fF ($share%)"
  } else {
    set reference "not compared: $reference_file has no clock net line"
  }
}

set lines {}
lappend lines "Clock coupling of $layout, slow corner"
lappend lines ""
lassign [dict get $totals all] wire coupling pins
lappend lines [format "%d clock nets: coupling %.1f fF of %.1f fF of wire capacitance (%.1f%%), and of %.1f fF with the pins' loads (%.1f%%)" \
  $nets $coupling $wire [expr {100 * $coupling / $wire}] \
  [expr {$wire + $pins}] [expr {100 * $coupling / ($wire + $pins)}]]
lappend lines "Crosstalk bound: $reference"
lappend lines ""

# segments of vias alone hold no coupling on R11's layouts; their row shows only if one does
set layers {}
foreach layer [lsort [dict keys $by_layer]] {
  if {$layer ne "via" || [lindex [dict get $by_layer via] 2] > 0} {
    lappend layers $layer
  }
}
lappend lines "By layer"
lappend lines [format "%-6s %10s %10s %12s %9s %10s %10s" layer length_um wire_fF coupling_fF of_wire of_coupling of_total]
foreach layer $layers {
  lassign [dict get $by_layer $layer] length layer_wire layer_coupling
  lappend lines [format "%-6s %10.0f %10.1f %12.1f %8.1f%% %9.1f%% %9.1f%%" $layer $length $layer_wire \
    $layer_coupling [expr {$layer_wire > 0 ? 100 * $layer_coupling / $layer_wire : 0}] \
    [expr {100 * $layer_coupling / $coupling}] [expr {100 * $layer_coupling / ($wire + $pins)}]]
}
lappend lines "Of_wire is the layer's coupling over the wire capacitance on that layer, of_coupling its part of all clock"
lappend lines "coupling, of_total its part of the clock nets' whole capacitance, wire and pins."
lappend lines ""

lappend lines "By rule and layer"
lappend lines [format "%-12s %-6s %10s %10s %12s %9s" rule layer length_um wire_fF coupling_fF of_wire]
foreach key [lsort [dict keys $by_rule]] {
  if {[lindex $key 1] ni $layers} {
    continue
  }
  lassign [dict get $by_rule $key] length rule_wire rule_coupling
  lappend lines [format "%-12s %-6s %10.0f %10.1f %12.1f %8.1f%%" {*}$key $length $rule_wire \
    $rule_coupling [expr {$rule_wire > 0 ? 100 * $rule_coupling / $rule_wire : 0}]]
}
lappend lines ""

lappend lines "By tree level"
lappend lines [format "%-9s %5s %5s %10s %10s %12s %9s %9s   %s" clock level nets length_um wire_fF coupling_fF of_wire of_total \
  "of_wire on [join $layers { }]"]
foreach key [lsort -index 0 [lsort -index 1 -integer [dict keys $by_level]]] {
  lassign [dict get $by_level $key] count length level_wire level_coupling level_pins
  set shares {}
  foreach layer $layers {
    set share "-"
    if {[dict exists $by_level_layer [list {*}$key $layer]]} {
      lassign [dict get $by_level_layer [list {*}$key $layer]] - part_wire part_coupling
      if {$part_wire > 0} {
        set share [format %.1f%% [expr {100 * $part_coupling / $part_wire}]]
      }
    }
    lappend shares [format %6s $share]
  }
  lappend lines [format "%-9s %5d %5d %10.0f %10.1f %12.1f %8.1f%% %8.1f%%   %s" {*}$key [expr {int($count)}] $length \
    $level_wire $level_coupling \
    [expr {$level_wire > 0 ? 100 * $level_coupling / $level_wire : 0}] \
    [expr {100 * $level_coupling / max(1e-30, $level_wire + $level_pins)}] [join $shares { }]]
}
lappend lines "Level counts clock cells from the clock port, as in the crosstalk bound's table. Of_total is coupling over"
lappend lines "the level's wire and pin capacitance."
lappend lines ""

lappend lines "Attribution"
lappend lines "The layout is extracted with the slow corner's rules and the flow's cut resistances, without merging"
lappend lines "wire into longer RC segments. Each RC segment then holds wire of one layer, and its ground capacitance and"
lappend lines "the coupling capacitors at its node are counted on that layer, whatever layer the neighbour lies on. A"
lappend lines "segment's wire is found by walking the net's wire paths in the extractor's order up to the shape at the"
lappend lines "segment's node. Lengths are those of the drawn wire shapes, their end extensions included."
lappend lines [format "Coupling on segments of several layers, split by wire length: %.1f fF; on segments of vias alone: %.1f fF;" \
  $split_coupling $via_coupling]
lappend lines "wire shapes matched to no node, whose capacitance stays where the extractor put it: $loose_shapes."
lappend lines "Clock nets are those the layout marks as clock; pin loads come from the slow Liberty."
lappend lines ""
lappend lines [format "clock coupling: %d nets reported (%d s)" $nets [expr {[clock seconds] - $started}]]

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$nets == 0 || $coupling <= 0} {
  puts "clock coupling: no clock net or no coupling extracted"
  file delete $report_file
  exit 1
}
