source [file dirname [info script]]/settings.tcl
# the change's routing with antenna bridges, a command of the router's own
source $::env(ECO_ROUTE_HOOK)

set fast_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty $slow_lib
read_liberty $sram_lib
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# the finish step fills the rows again
remove_fillers
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# patch from the netlist comparison
set channel [open $::env(ECO_PATCH_FILE)]
set lines [split [string trim [read $channel]] \n]
close $channel

# nets that the change touched, and of those the ones still to be routed in this round: a round
# routes only the nets that its own edits changed, since routing every touched net anew in each round
# lengthened other long nets each time and the slew misses came and went (run E2: 14, 9, 16, 11)
set touched [dict create]
set dirty [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
    dict set ::dirty [$net getName] 1
  }
}

# master, place and orientation of each cell of the patch, and the nets of those that are new or
# changed since such a snapshot
proc patch_snapshot {} {
  set snapshot [dict create]
  foreach name [dict keys $::added_cells] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      dict set snapshot $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return $snapshot
}
proc touch_changed {snapshot} {
  foreach name [dict keys $::added_cells] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      dict unset ::added_cells $name
      continue
    }
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $now} {
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
}

# brackets inside a name are escaped, as the netlist reader stores them
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the band between the macro rows, where the logic stands: the channel bound (design review, case F10)
# cuts each macro row, with its channels and its strip to the core edge, from the band along gcell rows,
# and a net with pins on both sides crosses that cut. A gcell row belongs to a macro row when its centre
# lies within the row's macros.
proc band_bounds {} {
  set core [$::block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set north [$core yMax]
  set south [$core yMin]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box yMin] > $middle} {
        set north [expr {min($north, [$box yMin])}]
      } else {
        set south [expr {max($south, [$box yMax])}]
      }
    }
  }
  set grid [$::block getGCellGrid]
  if {$grid eq "NULL"} {
    error "eco: the layout has no gcell grid"
  }
  set lines [concat [$grid getGridY] [[$::block getDieArea] yMax]]
  set low [$core yMin]
  set high [$core yMax]
  for {set i 0} {$i < [llength $lines] - 1} {incr i} {
    set a [lindex $lines $i]
    set b [lindex $lines $i+1]
    set middle_of_gcell [expr {($a + $b) / 2}]
    if {$middle_of_gcell <= $south} {
      set low [expr {max($low, $b)}]
    }
    if {$middle_of_gcell >= $north} {
      set high [expr {min($high, $a)}]
    }
  }
  return [list $low $high]
}
proc in_band {y} {
  expr {$y >= [lindex $::band 0] && $y < [lindex $::band 1]}
}
# a pin where the channel bound counts it: a macro's pin just outside the edge that it sits on
proc pin_y {iterm} {
  set box [$iterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set outline [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set gaps [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] \
      [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      2 {set y [expr {[$outline yMin] - 2 * $::dbu}]}
      3 {set y [expr {[$outline yMax] + 2 * $::dbu}]}
    }
  }
  return $y
}
# the lowest and highest origin of a cell in the band, a row inside each edge
proc band_place {y height} {
  set row [expr {round(2.72 * $::dbu)}]
  expr {max([lindex $::band 0] + $row, min($y, [lindex $::band 1] - $row - $height))}
}

proc of_master {inst pattern} {
  string match $pattern [[$inst getMaster] getName]
}

# nets that carry the same signal behind a driver: the driver's net and those behind buffers of either
# family (repair put clkbuf cells on data nets), and behind pairs of inverters. With plain buffers alone,
# revision B's multiplexers tapped the capture registers' own nets in the north channels, whose copies
# by the window and structure units stand behind a clkbuf or an inverter pair: 33 slew and 6 load
# violations after the first route, and some 36 buffers for them (run R9)
proc segments {net} {
  set found [list $net]
  set flipped {}
  set queue [list [list $net 0]]
  for {set i 0} {$i < [llength $queue]} {incr i} {
    lassign [lindex $queue $i] current inverted
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[of_master $inst *__buf_*] || [of_master $inst *__clkbuf_*]} {
        set flip $inverted
        set output [[$inst findITerm X] getNet]
      } elseif {[of_master $inst *__inv_*] || [of_master $inst *__clkinv_*]} {
        set flip [expr {!$inverted}]
        set output [[$inst findITerm Y] getNet]
      } else {
        continue
      }
      if {$output eq "NULL" || [$output getSigType] ne "SIGNAL" || $output in $found || $output in $flipped} {
        continue
      }
      if {$flip} {
        lappend flipped $output
      } else {
        lappend found $output
      }
      lappend queue [list $output $flip]
    }
  }
  return $found
}

# the segment of a signal with a pin nearest to a place, so that a new load adds no long wire
proc nearest_segment {net place} {
  set best $net
  set best_distance {}
  foreach segment [segments $net] {
    foreach iterm [$segment getITerms] {
      set gap [distance [centre [$iterm getInst]] $place]
      if {$best_distance eq {} || $gap < $best_distance} {
        set best $segment
        set best_distance $gap
      }
    }
  }
  return $best
}

proc tie_net {value place} {
  set pin [expr {$value ? "HI" : "LO"}]
  set best {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::tie_master || [string match spare_* [$inst getName]]} {
      continue
    }
    if {$best eq {} || [distance [centre $inst] $place] < [distance [centre $best] $place]} {
      set best $inst
    }
  }
  if {$best eq {}} {
    error "eco: no tie cell for a constant $value"
  }
  set iterm [$best findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block "[$best getName]_$pin"]
  }
  return [$iterm getNet]
}

proc signal {fields place} {
  lassign $fields kind name pin
  switch $kind {
    new {
      set net [$::block findNet $name]
    }
    driver {
      set inst [$::block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        error "eco: no signal on $name/$pin"
      }
      set net [nearest_segment [[$inst findITerm $pin] getNet] $place]
    }
    port {
      set net [nearest_segment [[$::block findBTerm $name] getNet] $place]
    }
    tie {
      set net [tie_net $name $place]
    }
    default {
      error "eco: unknown signal $fields"
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net for $fields"
  }
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# read the patch
set cells [dict create]
set registers [dict create]
set links {}
set rewires {}
set clocks {}
set removals {}
foreach line $lines {
  set fields [split $line]
  switch [lindex $fields 0] {
    cell {
      dict set cells [lindex $fields 1] [lrange $fields 2 end]
    }
    register {
      dict set registers [lindex $fields 1] [lindex $fields 2]
    }
    net {
      if {[odb::dbNet_create $block [lindex $fields 1]] eq "NULL"} {
        error "eco: net [lindex $fields 1] is already in the design"
      }
    }
    connect {
      lappend links [lrange $fields 1 end]
    }
    rewire {
      lappend rewires [lrange $fields 1 end]
    }
    output {
      lappend rewires [concat [list port:[lindex $fields 1] {}] [lrange $fields 2 end]]
    }
    clock {
      lappend clocks [lrange $fields 1 end]
    }
    remove {
      lappend removals [lindex $fields 1]
    }
    default {
      error "eco: cannot read '$line'"
    }
  }
}
puts "eco: [dict size $cells] gates and [dict size $registers] registers to add, [llength $rewires] pins to rewire"

# places: each new cell at the mean of the pins it joins, found over a few rounds since new cells pull on each
# other; a signal that many new cells read (a mode bit, say) pulls on none of them, since repair buffers it
set shared_limit 8
set uses [dict create]
foreach link $links {
  dict incr uses [lrange $link 2 end]
}
set anchors [dict create]
set driver_links {}
set members [dict create]
set fixed [dict create]
foreach link $links {
  lassign $link name pin kind source
  if {[dict get $uses [lrange $link 2 end]] > $shared_limit} {
    continue
  }
  switch $kind {
    new {
      dict lappend members $source $name
    }
    driver {
      lappend driver_links [list $name $source [lindex $link 4]]
    }
    port {
      set box [[$block findBTerm $source] getBBox]
      dict lappend anchors $name [list [$box xMin] [$box yMin]]
    }
  }
}
# a gate that reads existing signals alone and drives a rewired pin sits by the cell that it serves, where
# it taps the nearest copies of its inputs: that pin counts four times
proc is_output {master pin} {
  expr {[[[$::db findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT"}
}
set drivers [dict create]
set fed [dict create]
foreach link $links {
  lassign $link name pin kind source
  set master [expr {[dict exists $cells $name] ? [lindex [dict get $cells $name] 0] : [dict get $registers $name]}]
  if {$kind eq "new" && [is_output $master $pin]} {
    dict set drivers $source $name
  } elseif {$kind eq "new" && [dict get $uses [lrange $link 2 end]] <= $shared_limit} {
    dict set fed $name 1
  }
}
foreach rewire $rewires {
  lassign $rewire name pin kind source
  if {$kind eq "new" && ![string match port:* $name]} {
    set place [centre [$block findInst $name]]
    dict lappend fixed $source $place
    if {[dict exists $drivers $source] && ![dict exists $fed [dict get $drivers $source]]} {
      dict lappend fixed $source $place $place $place
    }
  }
}
proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {round($x / double([llength $points]))}] [expr {round($y / double([llength $points]))}]
}

# an existing signal pulls a new cell to the copy of that signal nearest to the pin that the cell
# serves, where the cell will tap it, and otherwise to the signal's driver
set served [dict create]
dict for {net points} $fixed {
  if {[dict exists $drivers $net]} {
    dict set served [dict get $drivers $net] [mean $points]
  }
}
foreach link $driver_links {
  lassign $link name source pin
  set inst [$block findInst $source]
  if {[dict exists $served $name] && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
    set place [dict get $served $name]
    set best {}
    foreach segment [segments [[$inst findITerm $pin] getNet]] {
      foreach iterm [$segment getITerms] {
        set point [centre [$iterm getInst]]
        if {$best eq {} || [distance $point $place] < [distance $best $place]} {
          set best $point
        }
      }
    }
    dict lappend anchors $name $best
  } else {
    dict lappend anchors $name [centre $inst]
  }
}
set movable [concat [dict keys $cells] [dict keys $registers]]
set everywhere {}
dict for {name points} $anchors {
  lappend everywhere {*}$points
}
dict for {net points} $fixed {
  lappend everywhere {*}$points
}

set nets_of [dict create]
dict for {net names} $members {
  foreach name $names {
    dict lappend nets_of $name $net
  }
}
set places [dict create]
foreach name $movable {
  dict set places $name [mean [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : $everywhere}]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach name $movable {
    set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
    foreach net [expr {[dict exists $nets_of $name] ? [dict get $nets_of $name] : {}}] {
      if {[dict exists $fixed $net]} {
        lappend points {*}[dict get $fixed $net]
      }
      foreach peer [dict get $members $net] {
        if {$peer ne $name} {
          lappend points [dict get $places $peer]
        }
      }
    }
    if {[llength $points]} {
      dict set places $name [mean $points]
    }
  }
}

# a new gate whose connections lie mostly in the band stands in the band: placed by its connections
# near a channel's mouth, revision B's gates stood a row or two inside a macro row, each net to the
# band then crossing the channel bound's cut (run V2: north row 4.8% free, against 5%)
set band [band_bounds]
set row_height [expr {round(2.72 * $dbu)}]
foreach name $movable {
  set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
  foreach net [expr {[dict exists $nets_of $name] ? [dict get $nets_of $name] : {}}] {
    if {[dict exists $fixed $net]} {
      lappend points {*}[dict get $fixed $net]
    }
    foreach peer [dict get $members $net] {
      if {$peer ne $name} {
        lappend points [dict get $places $peer]
      }
    }
  }
  set inside 0
  foreach point $points {
    incr inside [expr {[in_band [lindex $point 1]] ? 1 : -1}]
  }
  lassign [dict get $places $name] x y
  if {$inside >= 0 && ![in_band [expr {$y + $row_height / 2}]]} {
    dict set places $name [list $x [band_place $y $row_height]]
  }
}

# spare cells of the same function take the gates that they can, nearest first
# only a spare close to the gate's place: spares up to 150 um away put nets of 130 to 140 um into the
# rounding change's own path (run R8's layout), each a slow stage under the crosstalk bound
set spare_radius [expr {round(20.0 * $dbu)}]
set spares [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
    set family [regsub {_[0-9]+$} [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] {}]
    dict lappend spares $family $inst
  }
}
set placed_gates [dict create]
set used_spares 0
set spare_uses {}
dict for {name fields} $cells {
  lassign $fields master family
  set place [dict get $places $name]
  set best {}
  if {[dict exists $spares $family]} {
    foreach spare [dict get $spares $family] {
      set gap [distance [centre $spare] $place]
      if {$gap <= $spare_radius && ($best eq {} || $gap < [distance [centre $best] $place])
          && [in_band [lindex [centre $spare] 1]] == [in_band [expr {[lindex $place 1] + $row_height / 2}]]} {
        set best $spare
      }
    }
  }
  if {$best ne {}} {
    dict set spares $family [lsearch -all -inline -not -exact [dict get $spares $family] $best]
    # the tie net stays dont_touch for the spare cells that remain on it
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
      set tie [$iterm getNet]
      if {[$iterm isInputSignal] && $tie ne "NULL"} {
        touch $tie
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
      }
    }
    dict set placed_gates $name $best
    lappend spare_uses $name [$best getName]
    incr used_spares
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco: cannot add $name ($master)"
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  dict set placed_gates $name $inst
}

# new registers, as scan flops like every other register
dict for {name master} $registers {
  set scan_master [regsub {__(e?df)} $master {__s\1}]
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco: cannot add register $name ($scan_master)"
  }
  $inst setLocation {*}[dict get $places $name]
  $inst setPlacementStatus PLACED
  dict set placed_gates $name $inst
}

# connections of the new cells
foreach link $links {
  lassign $link name pin
  set inst [dict get $placed_gates $name]
  attach $inst $pin [signal [lrange $link 2 end] [centre $inst]]
}

# endpoints whose cone changed, and the nets that they leave
set left {}
foreach rewire $rewires {
  lassign $rewire name pin
  if {[string match port:* $name]} {
    set bterm [$block findBTerm [string range $name 5 end]]
    set driver {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![of_master $driver *__buf_*]} {
      error "eco: output $name has no port buffer to rewire"
    }
    set inst $driver
    set pin A
  } else {
    set inst [$block findInst $name]
  }
  lappend left [[[$inst findITerm $pin] getNet] getName]
  attach $inst $pin [signal [lrange $rewire 2 end] [centre $inst]]
}

# registers behind a gate or clock port, through every buffer and inverter of its tree; the low-power
# inverter counts too: with clkinvlp left out, the walk stopped at the one in the pixel clock's tree and
# saw 183 of its registers, and revision B's bit-109 registers took a leaf whose driver stood 850 um
# away, whose net of 1,105 um broke the clock slew limit (run R13)
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[$inst findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $inst
      } elseif {[of_master $inst *__clkbuf_*] || [of_master $inst *__clkinv_*] || [of_master $inst *__clkinvlp_*] \
                  || [of_master $inst *__inv_*] || [of_master $inst *__buf_*] || [of_master $inst *__bufinv_*]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# registers that reach a pin through logic, each with the most cells on its way there
proc fanin_registers {iterm} {
  set depths [dict create]
  set found [dict create]
  set stack [list [list [$iterm getNet] 0]]
  while {[llength $stack] && [dict size $depths] < 20000} {
    set stack [lassign $stack entry]
    lassign $entry net depth
    if {$net eq "NULL" || ([dict exists $depths [$net getName]] && [dict get $depths [$net getName]] >= $depth)} {
      continue
    }
    dict set depths [$net getName] $depth
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        if {![dict exists $found [$inst getName]] || [dict get $found [$inst getName]] < $depth} {
          dict set found [$inst getName] $depth
        }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend stack [list [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# a new register takes the clock leaf of the register within 250 um that feeds it through the most
# cells, the likely launch of its longest path, else of the nearest register, so that the two clocks
# part at a leaf and the crosstalk bound's early capture clock costs that path little
set leaf_reach [expr {250 * $dbu}]
set neighbours [dict create]
foreach clock $clocks {
  lassign $clock name kind source pin
  set inst [dict get $placed_gates $name]
  if {$kind eq "leaf"} {
    set root [[[$block findInst $source] findITerm $pin] getNet]
  } else {
    set root [[$block findBTerm $source] getNet]
  }
  set sinks [lsort -command [list apply {{place a b} {
    expr {[distance [centre $a] $place] - [distance [centre $b] $place]}
  }} [centre $inst]] [clock_sinks $root]]
  if {![llength $sinks]} {
    error "eco: no register behind $source for $name"
  }
  set feeding [fanin_registers [$inst findITerm D]]
  set leaf [lindex $sinks 0]
  set deepest -1
  foreach sink $sinks {
    if {[distance [centre $sink] [centre $inst]] > $leaf_reach} {
      break
    }
    if {[dict exists $feeding [$sink getName]] && [dict get $feeding [$sink getName]] > $deepest} {
      set leaf $sink
      set deepest [dict get $feeding [$sink getName]]
    }
  }
  set leaf_net [[$leaf findITerm CLK] getNet]
  attach $inst CLK $leaf_net
  set leaf_driver {}
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [format " (driver %s %.0f um away)" [[$iterm getInst] getName] \
        [expr {[distance [centre [$iterm getInst]] [centre $inst]] / double($dbu)}]]
    }
  }
  puts "eco: $name takes the clock leaf of [$leaf getName] of [llength $sinks] registers$leaf_driver"
  dict set neighbours $name $sinks
}

# scan: each new register goes into the chain just behind the nearest register of its clock leaf, unless
# that one starts a synchronizer, whose two stages must stay together
set inserted 0
dict for {name sinks} $neighbours {
  set inst [dict get $placed_gates $name]
  set done 0
  foreach before $sinks {
    set q [[$before findITerm Q] getNet]
    set next {}
    foreach iterm [$q getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next $iterm
      }
    }
    if {$next eq {} || [[[$next getInst] findITerm D] getNet] eq $q} {
      continue
    }
    attach $inst SCE [[$before findITerm SCE] getNet]
    attach $inst SCD $q
    attach [$next getInst] SCD [[$inst findITerm Q] getNet]
    puts "eco: $name joins the scan chain after [$before getName]"
    incr inserted
    set done 1
    break
  }
  if {!$done} {
    error "eco: no place in a scan chain for $name"
  }
}

# registers that the change drops leave their chain first
foreach name $removals {
  set inst [$block findInst $name]
  set q [[$inst findITerm Q] getNet]
  set previous [[$inst findITerm SCD] getNet]
  foreach iterm [$q getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      error "eco: $name still has loads"
    }
  }
  foreach iterm [$q getITerms] {
    if {[$iterm isInputSignal]} {
      attach [$iterm getInst] SCD $previous
    }
  }
  foreach bterm [$q getBTerms] {
    $bterm disconnect
    $bterm connect $previous
    touch $previous
  }
  lappend left [$q getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend left [[$iterm getNet] getName]
    }
  }
  touch $q
  odb::dbInst_destroy $inst
}

# sweep the gates that nothing reads any more, with the antenna diodes on their nets; only cells that
# synthesis named, or the change's own, are swept. Cells that the layout added to revision A (repair,
# hold and clock cells) stay where they are with their inputs on their nets, so that the frozen
# design's exceptions never name a generated cell (load_slew8928 of run R11 drove only gates that
# revision B removes).
proc synthesized {inst} {
  set leaf [lindex [split [$inst getName] /] end]
  return [expr {[regexp {^([a-z0-9]+_)?_[0-9]+_$} $leaf] || [string match {*$_*} $leaf]
    || [string match "$::env(ECO_TAG)_*" $leaf]}]
}
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![of_master [$iterm getInst] *__diode_*]} {
      incr count
    }
  }
  return $count
}

set removed {}
while {[llength $left]} {
  set net [$block findNet [lindex $left end]]
  set left [lrange $left 0 end-1]
  if {$net eq "NULL" || [loads $net] > 0 || [$net isSpecial]} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne {}} {
    set master [$driver getMaster]
    if {[$driver isDoNotTouch] || [$master isBlock] || [$driver findITerm CLK] ne "NULL" || ![synthesized $driver]} {
      continue
    }
    set dead 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[of_master $inst *__diode_*]} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  if {$driver ne {}} {
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && [$iterm isInputSignal]} {
        lappend left [$other getName]
        touch $other
      } elseif {$other ne "NULL" && $other ne $net} {
        lappend left [$other getName]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  dict unset touched [$net getName]
  dict unset dirty [$net getName]
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells swept, [dict size $cells] gates of which $used_spares on spare cells, $inserted registers added to the scan chains"
global_connect

# cells that the change adds; every other cell keeps its place
set added_cells [dict create]
dict for {name inst} $placed_gates {
  if {![string match spare_* [$inst getName]]} {
    dict set added_cells [$inst getName] 1
  }
}

proc legalize {} {
  # a cell that the change added outside the band moves into it when fewer of its nets would then
  # cross the channel bound's cut: repair put buffers for the band's loads at drivers in a macro row
  foreach name [dict keys $::added_cells] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ni {PLACED}} {
      continue
    }
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    if {[in_band [expr {$y + $height / 2}]]} {
      continue
    }
    set reach_band 0
    set reach_row 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set band_pin 0
      set row_pin 0
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          if {[in_band [pin_y $other]]} {
            set band_pin 1
          } else {
            set row_pin 1
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[in_band [[$bterm getBBox] yMin]]} {
          set band_pin 1
        } else {
          set row_pin 1
        }
      }
      incr reach_band $band_pin
      incr reach_row $row_pin
    }
    # in the band the nets that reach the macro row cross, and outside it those that reach the band
    if {$reach_row < $reach_band} {
      $inst setLocation $x [band_place $y $height]
      puts "eco: $name moves into the band, [expr {$reach_band - $reach_row}] fewer nets across the macro row's cut"
    }
  }
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::added_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -masters $::tie_master -left 1 -right 1
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize

# timing of the patch: both modes at the slow and fast corners, as in routing, with the constraints
# read again on each extraction and the func mode under its case analysis (flow/route.tcl says why).
# Once routed, the stage times as the routing stage does, with each corner's coupling scaled as the
# crosstalk bound scales it (doubled at the slow corner, grounded at the fast one), and judges slews
# and loads on the coupling as extracted, as sign-off does: with slews judged on doubled coupling too it
# split 8,768 nets (run Y3). On the extraction as it is, the rounding change's own path read +0.06 ns
# and 0.65 ns short under the bound (release 1.1).
read_liberty $fast_lib
set_mode func
set_mode shift
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty [list $slow_lib $sram_lib]
  define_scene ${mode}_fast -mode $mode -liberty [list $fast_lib $sram_lib]
}
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc -mode func $::sdc_file
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]
  set_mode shift
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_mode func
}
read_constraints

# cells of the start layout that drive a net on a path that misses setup, or a net of the change over a
# slew or load limit, grow in place: the next larger size of the same cell, where the row leaves room to
# its right, so that the cell keeps its origin and no cell moves. Repair may then only size and buffer
# the change's own cells and buffer the nets, and on revision B's structure paths it buffered: 63 cells
# under the crosstalk bound, which took the change over its allowance of 300 (run Z1).
set resized [dict create]
proc usable_master {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}
proc room_to_the_right {} {
  set rows [dict create]
  set heights {}
  foreach row [$::block getRows] {
    lappend heights [lindex [$row getOrigin] 1]
  }
  set heights [lsort -integer -unique $heights]
  set bottom [lindex $heights 0]
  set pitch [expr {[lindex $heights 1] - $bottom}]
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    set first [expr {max(0, int(ceil(double([$box yMin] - $bottom) / $pitch)))}]
    for {set index $first} {$bottom + $index * $pitch < [$box yMax]} {incr index} {
      dict lappend rows [expr {$bottom + $index * $pitch}] [list [$box xMin] [$box xMax] $inst]
    }
  }
  # a row ends at the core's edge or where the floorplan cut it for a macro's halo
  set segments [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set room [dict create]
  set core_right [[$::block getCoreArea] xMax]
  set ::site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 0} {$i < [llength $cells]} {incr i} {
      lassign [lindex $cells $i] x0 x1 inst
      set next [expr {$i + 1 < [llength $cells] ? [lindex $cells [expr {$i + 1}] 0] : $core_right}]
      set row_end $x0
      foreach segment [expr {[dict exists $segments $y] ? [dict get $segments $y] : {}}] {
        if {[lindex $segment 0] <= $x0 && $x0 < [lindex $segment 1]} {
          set row_end [lindex $segment 1]
        }
      }
      # (run V1: four cells grown past the end of their row)
      set next [expr {min($next, $row_end)}]
      # a tie cell keeps a site free on each side (npc.2; the legalization's padding)
      if {$i + 1 < [llength $cells] && [[[lindex $cells [expr {$i + 1}] 2] getMaster] getName] eq $::tie_master} {
        set next [expr {$next - $::site_width}]
      }
      if {[$inst getBBox] ne "" && [[$inst getBBox] yMin] == $y} {
        dict set room [$inst getName] [expr {$next - $x1}]
      }
    }
  }
  return $room
}
proc grow_in_place {names} {
  if {![llength $names]} {
    return 0
  }
  set room [room_to_the_right]
  set count 0
  foreach name [lsort -unique $names] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [dict exists $::added_cells $name] || [$inst isDoNotTouch] || ![dict exists $room $name]
        || [$inst getPlacementStatus] ni {PLACED LOCKED} || [string match spare_* $name]} {
      continue
    }
    set master [$inst getMaster]
    if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} [$master getName] -> family size]} {
      continue
    }
    set best {}
    foreach library [$::db getLibs] {
      foreach other [$library getMasters] {
        if {[regexp "^${family}_(\\d+)\$" [$other getName] -> other_size] && $other_size > $size
            && [usable_master [$other getName]]
            && [$other getWidth] - [$master getWidth] <= [dict get $room $name]
            && ($best eq {} || $other_size < [lindex $best 0])} {
          set best [list $other_size $other]
        }
      }
    }
    if {$best eq {}} {
      continue
    }
    # the lower left corner stays where it was, so that a mirrored cell grows to the right as well
    lassign [$inst getLocation] x y
    $inst swapMaster [lindex $best 1]
    $inst setLocation $x $y
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
      error "eco: $name moved when it grew"
    }
    dict set room $name [expr {[dict get $room $name] - ([[lindex $best 1] getWidth] - [$master getWidth])}]
    dict set ::resized $name [[lindex $best 1] getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        touch [$iterm getNet]
      }
    }
    incr count
  }
  return $count
}

# start-layout drivers on the paths that miss setup, and of the change's nets over a slew or load limit
# On the paths, only the first few drivers from the worst path on: on revision B, 89 cells grown at once
# on 100 failing paths and their nets routed anew took setup from -0.17 to -0.80 ns under the bound
# (run Z4)
set grow_per_round 10
proc drivers_to_grow {} {
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -sort_by_slack -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [llength [lsort -unique $names]] < $::grow_per_round} {
        set iterm [$::block findITerm [get_full_name $pin]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"
            && ![dict exists $::added_cells [[$iterm getInst] getName]] && ![[$iterm getInst] isDoNotTouch]} {
          lappend names [[$iterm getInst] getName]
        }
      }
    }
  }
  coupling plain
  # the limit of the worst slew check is a violation's limit only while there is one: with none it can
  # be the lower limit of a macro pin, and 129 cells grew on nets that broke no limit (run V1)
  set limit [sta::max_slew_check_limit]
  foreach name [expr {[sta::max_slew_violation_count] > 0 ? [dict keys $::touched] : {}}] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin ne "" && [get_property $pin slew_max] > $limit} {
          lappend names [[$iterm getInst] getName]
        }
      }
    }
  }
  coupling bound
  return $names
}

# repair sizes and buffers the new cells and the nets that the change touched; every other cell and net
# is held dont_touch meanwhile, and locked too, since repair shifts dont_touch neighbours to make room.
# The cells that repair adds join the patch.
proc repair_patch {{sizing_only 0}} {
  puts "eco: [grow_in_place [drivers_to_grow]] cells of the start layout grow in place"
  set snapshot [patch_snapshot]
  set held {}
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::added_cells [$inst getName]]} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # nets on paths that miss setup are free for new buffers too, with their drivers held as they are
  # (run E2: one endpoint of the rounding cone 0.013 ns short after the beam-edge change, on nets
  # that the change did not touch)
  set on_failing [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        set iterm [$::block findITerm [get_full_name $pin]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          dict set on_failing [[$iterm getNet] getName] 1
        }
      }
    }
  }
  foreach net [$::block getNets] {
    set free [expr {([dict exists $::touched [$net getName]] || [dict exists $on_failing [$net getName]])
      && [$net getSigType] ne "CLOCK"}]
    if {!$free && ![$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set present [dict create]
  foreach inst [$::block getInsts] {
    dict set present [$inst getName] 1
  }
  if {$sizing_only} {
    coupling bound
    repair_timing -setup -setup_margin $::setup_margin -sequence size
  } else {
    coupling plain
    repair_design -slew_margin $::electrical_margin -cap_margin $::electrical_margin
    coupling bound
    repair_timing -setup -setup_margin $::setup_margin -skip_cell_moves
    repair_timing -hold -hold_margin $::hold_margin
  }
  foreach object $held {
    $object setDoNotTouch 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$::block getInsts] {
    if {![dict exists $present [$inst getName]]} {
      dict set ::added_cells [$inst getName] 1
    }
  }
  legalize
  touch_changed $snapshot
}

# wires of every net that gained or lost a pin are routed anew
proc route_patch {} {
  foreach name [dict keys $::dirty] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set ::dirty [dict create]
  global_route -end_incremental
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # antennas are cured by metal bridges first, which add no cells, and by diodes only where bridges fail
  lassign [split $::signal_layers -] bottom_layer top_layer
  route_bridging_antennas -output_drc $::pnr_dir/8_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  if {[check_antennas] > 0} {
    detailed_route -output_drc $::pnr_dir/8_route_drc.rpt -bottom_routing_layer $bottom_layer \
      -top_routing_layer $top_layer -verbose 1
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# nets that the change's routing left on detours (run E2: two nets of about 2 mm between pins some 350
# um apart, which broke slew limits) are routed again, with the change's own diodes on them; the
# start layout's cells, its diodes too, stay locked in place
proc route_detours {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  lassign [reroute_detours $::start_places] rerouted removed
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $rerouted {
    dict set ::touched $name 1
  }
  foreach name $removed {
    dict unset ::added_cells $name
  }
}

# extracted timing, slow corner with the maximum rules and fast with the minimum, from a DEF of the
# patched layout
proc extract {} {
  write_def $::pnr_dir/eco_extract.def
  extract_layout $::pnr_dir/eco_extract.def $::pnr_dir/8_route_ {slow max fast min}
  set ::extracted 1
  coupling plain
  read_constraints
  set ::plain_slacks [list [sta::worst_slack -max] [sta::worst_slack -min]]
  coupling bound
  set ::bound_slacks [list [sta::worst_slack -max] [sta::worst_slack -min]]
  puts [format "eco: setup %.3f ns, hold %.3f ns as extracted; setup %.3f ns, hold %.3f ns under the crosstalk bound" \
    {*}$::plain_slacks {*}$::bound_slacks]
}

# the last extraction read as it is (plain) or under the crosstalk bound (bound); before the first
# extraction, placement estimates stand for both
set extracted 0
proc coupling {reading} {
  if {!$::extracted} {
    return
  }
  foreach mode {func shift} {
    foreach corner {slow fast} {
      if {$reading eq "bound"} {
        read_bound_parasitics ${mode}_$corner $::pnr_dir/8_route_$corner.spef
      } else {
        read_spef -corner ${mode}_$corner $::pnr_dir/8_route_$corner.spef
      }
    }
  }
}

set pnr_dir $::env(PNR_DIR)
file mkdir $pnr_dir
# before routing, placement estimates carry no coupling: the first repair keeps a margin for it. With
# 0.3 ns the rounding change on run W21's revision A first read -0.234 ns under the crosstalk bound and
# its rounds ended at -0.042 ns; with 0.5 ns it read -0.048 ns and one round closed it (run E1)
set setup_margin 0.5
set hold_margin 0.1
set electrical_margin 0
estimate_parasitics -placement
repair_patch
route_patch
route_detours
extract

# new loads on an existing net can slow the paths through it that the change did not touch: on the
# failing paths, each such net gets a buffer beside its driver for the loads that the change added
proc isolate {} {
  set nets [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -sort_by_slack -slack_max 0] {
    set points [get_property $path points]
    for {set i 0} {$i < [llength $points] - 1} {incr i} {
      set pin [get_property [lindex $points $i] pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      # a path that goes on into a new cell is the change's own, and a buffer would only slow it
      set next [$::block findITerm [get_full_name [get_property [lindex $points [expr {$i + 1}]] pin]]]
      if {$next eq "NULL" || [dict exists $::added_cells [[$next getInst] getName]]} {
        continue
      }
      set iterm [$::block findITerm [get_full_name $pin]]
      if {$iterm eq "NULL" || [dict exists $::added_cells [[$iterm getInst] getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {[dict exists $::touched [$net getName]] && [$net getSigType] ne "CLOCK"} {
        dict set nets [$net getName] $iterm
      }
    }
  }
  set count 0
  dict for {name driver} $nets {
    # a net isolated in an earlier round feeds only that buffer, which would gain another one ahead of
    # it each round (run Y6: four in series)
    set loads {}
    foreach iterm [[$::block findNet $name] getITerms] {
      if {[$iterm isInputSignal] && [dict exists $::added_cells [[$iterm getInst] getName]]
          && ![string match "$::env(ECO_TAG)_isolate*" [[$iterm getInst] getName]]} {
        lappend loads [get_pins [$iterm getName]]
      }
    }
    if {![llength $loads]} {
      continue
    }
    set place [lmap value [centre [$driver getInst]] {expr {$value / double($::dbu)}}]
    set buffer [insert_buffer -buffer_cell $::isolation_buffer -load_pins $loads -location $place \
      -buffer_name $::env(ECO_TAG)_isolate -net_name $::env(ECO_TAG)_isolated]
    dict set ::added_cells [get_full_name $buffer] 1
    incr count
  }
  puts "eco: $count nets on failing paths give their new loads a buffer"
  return $count
}

# a net that now breaks a slew or load limit is split by a new
# buffer for all its loads, halfway along the path from the driver down its column and along the
# loads' row, so that each part carries about half the wire (run E2: buffers in a north channel
# driving window registers and the new multiplexers in the band, 0.47 pF on a clkbuf_4 and 2.2 ns
# of slew; and a net that the change did not touch, whose driver's input it slowed, 94 fF on a
# clkbuf_1). The start layout's cells stay as they are.
proc split_nets {} {
  if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    return 0
  }
  set limit [sta::max_slew_check_limit]
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver NULL
    set over 0
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [$iterm getName]]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        if {$pin ne "" && [get_property $pin slew_max] > $limit} {
          set over 1
        }
      } elseif {[$iterm isInputSignal]} {
        lappend loads $pin
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
        if {$pin ne "" && [get_property $pin slew_max] > $limit} {
          set over 1
        }
      }
    }
    if {!$over || $driver eq "NULL" || ![llength $loads]} {
      continue
    }
    lassign [centre [$driver getInst]] x0 y0
    set x1 [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y1 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set half [expr {(abs($y1 - $y0) + abs($x1 - $x0)) / 2.0}]
    if {$half <= abs($y1 - $y0)} {
      set place [list $x0 [expr {$y0 + ($y1 >= $y0 ? $half : -$half)}]]
    } else {
      set rest [expr {$half - abs($y1 - $y0)}]
      set place [list [expr {$x0 + ($x1 >= $x0 ? $rest : -$rest)}] $y1]
    }
    set buffer [insert_buffer -buffer_cell $::split_buffer -load_pins $loads \
      -location [lmap value $place {expr {$value / double($::dbu)}}] \
      -buffer_name $::env(ECO_TAG)_split -net_name $::env(ECO_TAG)_split]
    dict set ::added_cells [get_full_name $buffer] 1
    puts "eco: [$net getName] split at ([join [lmap value $place {format %.1f [expr {$value / double($::dbu)}]}] {, }])"
    incr count
  }
  puts "eco: $count nets over a slew or load limit split by a buffer"
  return $count
}
set split_buffer sky130_fd_sc_hd__buf_4

set isolation_buffer sky130_fd_sc_hd__buf_2
set setup_margin 0.0
# the rounds read hold under the bound, coupling included, and repair only what misses it: with 0.1 ns
# in hand a round on revision B put 83 hold buffers on revision A's endpoints at +0.014 ns and left
# them there (run W17)
set hold_margin 0.0
# the change may add or move at most 300 cells: repair starts no round at or over this count, since a
# round of repair has added up to 35 cells (run Z5: 24 on revision B, from 256 to 280)
set cell_allowance 265
proc added_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_places [$inst getName]]} {
      incr count
    }
  }
  return $count
}
for {set round 1} {$round <= 8} {incr round} {
  set timing_met [expr {[lindex $bound_slacks 0] >= 0 && [lindex $bound_slacks 1] >= 0}]
  coupling plain
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  set electrical_met [expr {$slews == 0 && $loads == 0}]
  puts "eco: round $round, $slews slew and $loads load violations as extracted"
  if {$timing_met && $electrical_met} {
    break
  }
  # at the allowance, a round that misses setup only grows drivers in place and sizes the change's own
  # cells, which adds no cell
  if {$electrical_met && [added_count] >= $cell_allowance} {
    puts "eco: [added_count] cells added, at the allowance of $cell_allowance: sizing alone"
    set before [dict size $::resized]
    set masters [dict create]
    foreach name [dict keys $::added_cells] {
      set inst [$::block findInst $name]
      if {$inst ne "NULL"} {
        dict set masters $name [[$inst getMaster] getName]
      }
    }
    global_route -start_incremental
    repair_patch 1
    set sized 0
    dict for {name master} $masters {
      set inst [$::block findInst $name]
      if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
        incr sized
      }
    }
    if {$sized == 0 && [dict size $::resized] == $before} {
      puts "eco: nothing grew or was sized: no further repair"
      route_patch
      break
    }
    route_patch
    route_detours
    extract
    continue
  }
  global_route -start_incremental
  set snapshot [patch_snapshot]
  # all cures in one round: with setup still short, isolation alone took every round and left 31 slew
  # misses in place (first trial of the beam-edge change on layout Y2), and repair waited behind it
  set changed 0
  if {!$electrical_met} {
    incr changed [split_nets]
  }
  coupling bound
  if {!$timing_met} {
    incr changed [isolate]
  }
  if {$changed > 0} {
    legalize
    touch_changed $snapshot
  }
  if {!$timing_met && [added_count] < $cell_allowance} {
    repair_patch
  }
  route_patch
  route_detours
  extract
}
set router_violations [detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $pnr_dir/8_antenna.rpt]
# a swept cell's name can come back on a diode that routing adds; that cell takes a name of its own, so
# that no name stands for two places
foreach name $removed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst rename "$::env(ECO_TAG)_[$inst getName]"
  }
}
set added [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    dict set added [$inst getName] 1
  }
}
set added_cells $added
set added [dict size $added_cells]
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
puts "eco: $added cells added, [llength $moved] moved, [llength $removed] removed, [dict size $touched] nets rerouted, $router_violations router violations, $antenna_violations antenna violations"

set report [open $pnr_dir/eco.rpt w]
puts $report "cells added $added"
puts $report "spare cells used $used_spares"
puts $report "cells moved [llength $moved]"
puts $report "cells removed [llength $removed]"
puts $report "cells resized in place [dict size $resized]"
puts $report "nets rerouted [dict size $touched]"
puts $report [format "setup slack %.3f ns" [lindex $plain_slacks 0]]
puts $report [format "hold slack %.3f ns" [lindex $plain_slacks 1]]
puts $report [format "setup slack under the crosstalk bound %.3f ns" [lindex $bound_slacks 0]]
puts $report [format "hold slack under the crosstalk bound %.3f ns" [lindex $bound_slacks 1]]
puts $report "router violations $router_violations"
puts $report "antenna violations $antenna_violations"
foreach {name spare} $spare_uses {
  puts $report "spare $name $spare"
}
foreach name [dict keys $added_cells] {
  set inst [$block findInst $name]
  puts $report "added $name [[$inst getMaster] getName] [lmap value [centre $inst] {expr {$value / double($dbu)}}]"
}
foreach name $moved {
  puts $report "moved $name"
}
foreach name [dict keys $touched] {
  puts $report "rerouted $name"
}
foreach name $removed {
  puts $report "removed $name"
}
dict for {name master} $resized {
  puts $report "resized $name $master"
}
close $report

write_db $pnr_dir/8_route.odb
write_def $pnr_dir/8_route.def
