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
set row_pitch [expr {$north_y0 - $south_y0}]
set macro_height [expr {$south_y1 - $south_y0}]

# core grid: rails on met1, straps on met4 and, in the band, on met5. The met5 straps run out to the west
# and east die edges, where the chip joins them.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset $met4_offset
set band_straps [expr {int(($north_y0 - $south_y1) / $met5_pitch)}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch \
  -offset [expr {$south_y1 + $met5_pitch / 2 - $core_y0}] -number_of_straps $band_straps -extend_to_boundary

# met5 laid on each turned macro's four met4 supply bars and carried across the channels. From south to
# north the bars run ground, power, power, ground, so the pair at each macro edge is a strap set of its own.
# These straps belong to the core grid because a macro grid built only its first strap set on a layer.
set bar_spacing [expr {$sram_power_bar - $sram_ground_bar - $strap_width}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -nets {VGND VPWR} -spacing $bar_spacing \
  -offset [expr {$south_y0 + $sram_ground_bar - $core_y0}] -pitch $row_pitch -number_of_straps 2 -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $strap_width -nets {VPWR VGND} -spacing $bar_spacing \
  -offset [expr {$south_y1 - $sram_power_bar - $core_y0}] -pitch $row_pitch -number_of_straps 2 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macro grid: vias from those straps down to the bars
define_pdn_grid -macro -name sram -cells $sram_master
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# supply pins: the end of every met5 strap at the west and east die edges, and nothing else. Each pin is as
# deep as met5's minimum width, enough for the chip's continuation to land on, and ends well before the
# first via, so the drop analysis feeds each strap at the edge and not along it.
set met5 [[ord::get_db_tech] findLayer met5]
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
