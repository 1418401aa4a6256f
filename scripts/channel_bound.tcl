source [file dirname [info script]]/../flow/settings.tcl

# Lower bound on routing overflow at each macro channel, by the partition argument of "Comparison of
# formulations and a heuristic for packing Steiner trees in a graph" (section 3.1, the partition heuristic).
# The channel's gcells form one part and the rest of the die the other. Every net with terminals in both
# parts uses at least one cut edge, so g such nets against a cut capacity c leave an excess of at least
# ceil((g - c) / |E|) on some cut edge.

read_db $::env(CHANNEL_DB)
load_views
set block [ord::get_db_block]

# the router's capacities less its blockages: one pass with every signal net held out as special,
# so that the grid's usage is the blocked part alone. On a routed layout the signal wires are taken
# out first, in this session only, so that none of their usage stays in the grid.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net setSpecial
  }
}
set_routing_layers -signal $signal_layers
global_route -allow_congestion

set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set columns [expr {[llength [$grid getGridX]]}]
set rows [expr {[llength [$grid getGridY]]}]

set first [string range [lindex [split $signal_layers -] 0] 3 end]
set last [string range [lindex [split $signal_layers -] 1] 3 end]
set horizontal {}
set vertical {}
for {set n $first} {$n <= $last} {incr n} {
  set layer [$tech findLayer met$n]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lappend horizontal $layer
  } else {
    lappend vertical $layer
  }
}

# channels beside the macros of each row; the strip between a row and the core edge belongs to the
# other part, so that the cut is the channel's two open ends and not the sides of that strip
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set channels {}
set rows_parts {}
foreach row {south north} {
  set boxes {}
  foreach inst $macros {
    set box [$inst getBBox]
    set north [expr {[$box yMin] > ([$core yMin] + [$core yMax]) / 2}]
    if {($row eq "north") == $north} {
      lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  set y0 [lindex $boxes 0 2]
  set y1 [lindex $boxes 0 3]
  set x0 [$die xMin]
  set west "die edge"
  set index 0
  foreach box [concat $boxes [list [list [$die xMax] 0 0 0 "die edge"]]] {
    regsub {.*(u_stage\d).*(u_\w+)/\w+$} [lindex $box 4] {\1 \2} east
    lappend channels [list "$row $index" $x0 [lindex $box 0] $y0 $y1 $west $east]
    set x0 [lindex $box 1]
    set west $east
    incr index
  }
  lappend rows_parts [list "$row row" [$die xMin] [$die xMax] $y0 $y1]
}

# gcells of each channel: across, every gcell that the channel reaches into, since a gcell that a
# macro only partly covers still carries the channel's wires; along, those whose centres it holds
proc gcell_span {low high lines overlap} {
  set first -1
  set last -1
  for {set i 0} {$i < [llength $lines] - 1} {incr i} {
    set a [lindex $lines $i]
    set b [lindex $lines $i+1]
    if {$overlap} {
      set in [expr {$b > $low && $a < $high}]
    } else {
      set in [expr {($a + $b) / 2 >= $low && ($a + $b) / 2 <= $high}]
    }
    if {$in} {
      if {$first < 0} {
        set first $i
      }
      set last $i
    }
  }
  return [list $first $last]
}
set lines_x [concat [$grid getGridX] [$die xMax]]
set lines_y [concat [$grid getGridY] [$die yMax]]
set spans {}
foreach channel $channels {
  lassign $channel name x0 x1 y0 y1
  lappend spans [concat [gcell_span $x0 $x1 $lines_x 1] [gcell_span $y0 $y1 $lines_y 0]]
}

# a whole macro row with its channels and its strip to the core edge is one part as well, so that its
# only cut is the line between the row and the band, which every net from the row's pins or cells to the
# band must cross
foreach part $rows_parts {
  lassign $part name x0 x1 y0 y1
  lassign [gcell_span $y0 $y1 $lines_y 0] j0 j1
  if {[string match north* $name]} {
    set j1 [expr {$rows - 1}]
  } else {
    set j0 0
  }
  lappend channels [list $name $x0 $x1 $y0 $y1 "core edge" band]
  lappend spans [list 0 [expr {$columns - 1}] $j0 $j1]
}

# capacity of the cut: edges that leave the channel's gcells, on every signal layer
proc free_tracks {layer i j} {
  return [expr {max(0, int([$::grid getCapacity $layer $i $j] - [$::grid getUsage $layer $i $j]))}]
}
proc edge_capacity {layer i j k l} {
  set tracks [expr {min([free_tracks $layer $i $j], [free_tracks $layer $k $l])}]
  dict incr ::layer_capacity [$layer getName] $tracks
  return $tracks
}
set capacities {}
set edge_counts {}
set layer_capacities {}
foreach span $spans {
  lassign $span i0 i1 j0 j1
  set capacity 0
  set edges 0
  set ::layer_capacity [dict create]
  for {set j $j0} {$j <= $j1} {incr j} {
    foreach {i k} [list [expr {$i0 - 1}] $i0 $i1 [expr {$i1 + 1}]] {
      if {$i < 0 || $k >= $columns} {
        continue
      }
      foreach layer $horizontal {
        incr capacity [edge_capacity $layer $i $j $k $j]
        incr edges
      }
    }
  }
  for {set i $i0} {$i <= $i1} {incr i} {
    foreach {j l} [list [expr {$j0 - 1}] $j0 $j1 [expr {$j1 + 1}]] {
      if {$j < 0 || $l >= $rows} {
        continue
      }
      foreach layer $vertical {
        incr capacity [edge_capacity $layer $i $j $i $l]
        incr edges
      }
    }
  }
  lappend capacities $capacity
  lappend edge_counts $edges
  lappend layer_capacities $::layer_capacity
}

# terminals: pins of cells and ports where they lie, pins of macros just outside the edge they sit on
proc terminal_gcell {box inst} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    set outline [$inst getBBox]
    set step [expr {2 * $::dbu}]
    set gaps [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] \
      [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 {set x [expr {[$outline xMin] - $step}]}
      1 {set x [expr {[$outline xMax] + $step}]}
      2 {set y [expr {[$outline yMin] - $step}]}
      3 {set y [expr {[$outline yMax] + $step}]}
    }
  }
  return [list [$::grid getXIdx $x] [$::grid getYIdx $y]]
}

# tracks that a net of a non-default rule takes at a cut: its own and those that its wider spacing
# and width close on either side, on the signal layer where that is most
proc rule_tracks {net} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return 1
  }
  set most 1
  foreach layer_rule [$rule getLayerRules] {
    set layer [$layer_rule getLayer]
    if {$layer ni [concat $::horizontal $::vertical]} {
      continue
    }
    set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing] + ([$layer_rule getWidth] - [$layer getWidth]) / 2.0}]
    set most [expr {max($most, 1 + 2 * int(ceil(max(0.0, $extra) / [$layer getPitch])))}]
  }
  return $most
}

set crossing [lrepeat [llength $channels] 0]
set inside [lrepeat [llength $channels] 0]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set gcells {}
  foreach iterm [$net getITerms] {
    lappend gcells [terminal_gcell [$iterm getBBox] [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    lappend gcells [terminal_gcell [$bterm getBBox] NULL]
  }
  if {[llength $gcells] < 2} {
    continue
  }
  set k 0
  foreach span $spans {
    lassign $span i0 i1 j0 j1
    set in 0
    set out 0
    foreach gcell $gcells {
      lassign $gcell i j
      if {$i >= $i0 && $i <= $i1 && $j >= $j0 && $j <= $j1} {
        set in 1
      } else {
        set out 1
      }
    }
    if {$in && $out} {
      lset crossing $k [expr {[lindex $crossing $k] + [rule_tracks $net]}]
    } elseif {$in} {
      lset inside $k [expr {[lindex $inside $k] + 1}]
    }
    incr k
  }
}

# report
set report [open $::env(CHANNEL_REPORT) w]
set header [format "%-9s %-34s %8s %8s %6s %6s %6s %6s %6s %6s" channel between x_um width_um g c free_pct edges bound inside]
puts $report $header
puts $header
# open items, rows 'channels NAME reason' of the pending list, NAME with an underscore for the space and,
# on a change's routed layout, the layout's name ahead of it (osrad_revb.north_row), so that a row for a
# change leaves revision A's reports alone
set layout_prefix [expr {[info exists ::env(CHANNEL_LAYOUT)] ? "$::env(CHANNEL_LAYOUT)." : ""}]
set pending [dict create]
if {[file exists signoff/pending]} {
  set pending_channel [open signoff/pending]
  foreach row [split [read $pending_channel] \n] {
    if {[regexp {^channels\s+(\S+)\s+(.*\S)} $row -> item reason]} {
      dict set pending $item $reason
    }
  }
  close $pending_channel
}
# every cut keeps this share of its tracks free, for the wires that repair and the changes add
set free_share [expr {[info exists ::env(CHANNEL_FREE_SHARE)] ? $::env(CHANNEL_FREE_SHARE) : 0.05}]
set failed {}
set open {}
set least_free 1.0
foreach channel $channels g $crossing c $capacities edges $edge_counts nets $inside \
  by_layer $layer_capacities {
  lassign $channel name x0 x1 y0 y1 west east
  set bound [expr {max(0, int(ceil(double($g - $c) / $edges)))}]
  set free [expr {double($c - $g) / $c}]
  if {$free < $least_free} {
    set least_free $free
    set least_name $name
  }
  set line [format "%-9s %-34s %8.1f %8.1f %6d %6d %6.1f %6d %6d %6d" $name "$west | $east" \
    [expr {$x0 / double($dbu)}] [expr {($x1 - $x0) / double($dbu)}] $g $c [expr {100 * $free}] \
    $edges $bound $nets]
  puts $report $line
  puts $line
  # the cut's free tracks layer by layer, at the tracks' pitch, which the routed layout's crossings
  # are compared with
  set layers {}
  dict for {layer_name tracks} $by_layer {
    lappend layers "$layer_name $tracks"
  }
  puts $report "          tracks by layer: [join $layers {, }]"
  set item $layout_prefix[string map {{ } _} $name]
  if {$g > $c && [dict exists $pending $item]} {
    lappend open $name
    puts "OPEN $item: $g nets against $c tracks \[pending: [dict get $pending $item]\]"
  } elseif {$g > $c} {
    lappend failed "unavoidable overflow in $name"
  } elseif {$free < $free_share && [dict exists $pending $item]} {
    lappend open $name
    puts [format "OPEN %s: %.1f%% of its tracks free \[pending: %s\]" $item [expr {100 * $free}] \
      [dict get $pending $item]]
  } elseif {$free < $free_share} {
    lappend failed [format "%s keeps %.1f%% of its tracks free, under %.0f%%" $name [expr {100 * $free}] \
      [expr {100 * $free_share}]]
  } elseif {[dict exists $pending $item]} {
    lappend failed "the pending row $item, under which nothing fails"
  }
}
set summary [format "least free share %.1f%% on %s, limit %.0f%%" [expr {100 * $least_free}] $least_name \
  [expr {100 * $free_share}]]
puts $report "g counts the nets that cross a cut, a net of a non-default rule as the tracks that the rule takes."
puts $report $summary
puts $summary
close $report
if {[llength $failed]} {
  error "channel bound: [join $failed {; }]"
}
if {[llength $open]} {
  puts "channel bound: every cut holds its nets but [join $open {, }], listed as open"
} else {
  puts "channel bound: every channel's cut holds its nets with its free share"
}
