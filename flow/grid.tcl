source [file dirname [info script]]/settings.tcl

read_db $pnr_dir/3_pins.odb
load_views

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# supply nets
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power VPWR -ground VGND

# macro rows by query
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set rows [lsort -unique -real -index 0 $rows]
if {[llength $rows] != 2} {
  error "macros stand in [llength $rows] rows"
}
lassign [lindex $rows 0] south_y0 south_y1
lassign [lindex $rows 1] north_y0 north_y1

# core grid: rails on met1 and straps on met4
define_pdn_grid -name core
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset $met4_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macro row edges: a turned macro's only supply metal under met5 is two met4 bars at each short edge, ground
# outside and power inside, each with a strap laid exactly on it. The pair is one strap set, because
# pdngen keeps separate sets further apart than the bars are. Every met5 strap runs out to the west and
# east die edges.
set core_height [expr {[[$block getCoreArea] dy] / double($dbu)}]
set core_y1 [expr {$core_y0 + $core_height}]
set half_strap [expr {$strap_width / 2}]
set bar_spacing [expr {$sram_power_bar - $sram_ground_bar - $strap_width}]
set edges [list $south_y0 1 $south_y1 -1 $north_y0 1 $north_y1 -1]
foreach {edge inward} $edges {
  set lower_bar [expr {$inward > 0 ? $edge + $sram_ground_bar : $edge - $sram_power_bar}]
  add_pdn_stripe -grid core -layer met5 -width $strap_width -spacing $bar_spacing \
    -nets [expr {$inward > 0 ? {VGND VPWR} : {VPWR VGND}}] -offset [expr {$lower_bar - $core_y0}] \
    -pitch $core_height -number_of_straps 1 -extend_to_boundary
}

# band: power and ground in turn between the two band-side ground straps, power next to each of them
set ground_strap_reach 30.0
set band_strap_width 10.0
set band_strap_pitch 40.0
set band_y0 [expr {$south_y1 + $ground_strap_reach}]
set band_y1 [expr {$north_y0 - $ground_strap_reach}]
set step [expr {$band_strap_pitch / 2}]
set gap [expr {$step - $band_strap_width}]
set band_straps [expr {2 * int(($band_y1 - $band_y0 - $band_strap_width - 2 * $gap) / $band_strap_pitch) + 1}]
set first [expr {($band_y0 + $band_y1) / 2 - ($band_straps - 1) * $step / 2}]
for {set strap 0} {$strap < $band_straps} {incr strap} {
  add_pdn_stripe -grid core -layer met5 -nets [lindex {VPWR VGND} [expr {$strap % 2}]] \
    -width $band_strap_width -offset [expr {$first + $strap * $step - $core_y0}] -pitch $core_height \
    -number_of_straps 1 -extend_to_boundary
}

# macro grid: vias from the edge straps down to the bars
define_pdn_grid -macro -name sram -cells $sram_master
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# The edge straps are widened once the grid is built, ground away from the macro and power over it,
# because pdngen drops a wide strap that comes within about twice the spacing of the other net's strap,
# and the two bars leave only 1.8 um between their straps. The vias stay where pdngen put them. Ground
# reaches the core edge on the outer side of a row and runs past the halo into the band on the inner side.
set met5 [[ord::get_db_tech] findLayer met5]
proc widen_strap {net y0 y1 new_y0 new_y1} {
  set old [list [expr {round($y0 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
  foreach swire [[$::block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $::met5 && [list [$wire yMin] [$wire yMax]] eq $old} {
        odb::dbSBox_create $swire $::met5 [$wire xMin] [expr {round($new_y0 * $::dbu)}] \
          [$wire xMax] [expr {round($new_y1 * $::dbu)}] STRIPE
        odb::dbSBox_destroy $wire
        return
      }
    }
  }
  error "$net has no met5 strap from $y0 to $y1 um"
}
set power_strap_width 30.0
foreach {edge inward} $edges reach [list [expr {$south_y0 - $core_y0}] $ground_strap_reach \
  $ground_strap_reach [expr {$core_y1 - $north_y1}]] {
  set ground [list [expr {$edge + $inward * ($sram_ground_bar - $half_strap)}] \
    [expr {$edge + $inward * ($sram_ground_bar + $half_strap)}]]
  widen_strap VGND {*}[lsort -real $ground] \
    {*}[lsort -real [list [expr {$edge - $inward * $reach}] [lindex $ground 1]]]
  set power [list [expr {$edge + $inward * ($sram_power_bar - $half_strap)}] \
    [expr {$edge + $inward * ($sram_power_bar + $half_strap)}]]
  widen_strap VPWR {*}[lsort -real $power] \
    {*}[lsort -real [list [lindex $power 0] [expr {[lindex $power 0] + $inward * $power_strap_width}]]]
}

# supply pins: the end of every met5 strap at the west and east die edges, and nothing else. Each pin is as
# deep as met5's minimum width, enough for the chip's continuation to land on, and ends well before the
# first via, so the drop analysis feeds each strap at the edge and not along it.
set pin_depth [$met5 getMinWidth]
foreach {net_name type} {VPWR POWER VGND GROUND} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  set ends 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $met5} {
        continue
      }
      if {[$wire xMin] != [$die xMin] || [$wire xMax] != [$die xMax]} {
        error "$net_name strap at y [expr {[$wire yMin] / double($dbu)}] um stops short of a die edge"
      }
      odb::dbBox_create $pin $met5 [$wire xMin] [$wire yMin] \
        [expr {[$wire xMin] + $pin_depth}] [$wire yMax]
      odb::dbBox_create $pin $met5 [expr {[$wire xMax] - $pin_depth}] [$wire yMin] \
        [$wire xMax] [$wire yMax]
      incr ends 2
    }
  }
  $pin setPlacementStatus FIRM
  puts "$net_name: $ends pin shapes at the strap ends"
}

foreach net {VPWR VGND} {
  check_power_grid -net $net
}

write_db $pnr_dir/4_grid.odb
write_def $pnr_dir/4_grid.def
