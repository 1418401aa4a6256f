source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
load_views
read_verilog $netlist
link_design osrad

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# cell area with scan flops
set cell_area 0.0
set scan_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set twin [$db findMaster [regsub {__(e?df)} [$master getName] {__s\1}]]
  if {$twin ne "NULL" && $twin ne $master} {
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
    set area $twin_area
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "cells: %.0f um2 with scan flops (%.0f um2 of that from scan), %d macros" \
  $cell_area $scan_area [llength $macros]]

# outline from utilization and aspect
set sram [$db findMaster $sram_master]
set macro_width [expr {[$sram getHeight] / double($dbu)}]
set macro_height [expr {[$sram getWidth] / double($dbu)}]
set keepout_area [expr {($macro_width + 2 * $macro_halo_x) * ($macro_height + $macro_edge_gap + $macro_halo_y)}]
set core_needed [expr {$cell_area / $starting_utilization + [llength $macros] * $keepout_area}]
set m $core_margin
set a $aspect_ratio
set die_height [expr {($m * (1 + $a) + sqrt($m * $m * (1 + $a) ** 2 - $a * (4 * $m * $m - $core_needed))) / $a}]
set die_width [expr {$a * $die_height}]

foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set margin_x [expr {$site_width * ceil($m / $site_width)}]
set margin_y [expr {$row_height * ceil($m / $row_height)}]
set core_width [expr {$site_width * round(($die_width - 2 * $margin_x) / $site_width)}]
set core_height [expr {$row_height * round(($die_height - 2 * $margin_y) / $row_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set free_area [expr {$core_width * $core_height - [llength $macros] * $keepout_area}]
set band_height [expr {$core_height - 2 * ($macro_height + $macro_edge_gap)}]
puts [format "die %.2f x %.2f um (aspect %.3f), core %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "free core %.0f um2, starting utilization %.1f%%" $free_area [expr {100 * $cell_area / $free_area}]]
puts [format "band %.2f um tall" $band_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site $site

# tracks
# met3 and met4 run along their preferred direction at 0.615 um, the pitch of a wire beside a via on
# these layers. On the kit's 0.68 and 0.92 um the global router did not converge and routed them at
# 0.615 um as a last resort (run X4), so the tracks now declare what the router uses.
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.615
make_tracks met4 -x_offset 0.46 -x_pitch 0.615 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# macro slots
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set north_y [expr {$core_y1 - $macro_edge_gap - $macro_height}]
set north_y [expr {$macro_y_offset + $macro_y_pitch * floor(($north_y - $macro_y_offset) / $macro_y_pitch)}]
set south_y [expr {$core_y0 + $macro_edge_gap}]
set south_y [expr {$macro_y_offset + $macro_y_pitch * ceil(($south_y - $macro_y_offset) / $macro_y_pitch)}]

# each row's free width is shared among its seven channels in proportion to the nets through each
# channel's mouth, at one density of nets per um for the row. The end channels also route over the die
# margin beside them, so that margin counts toward their share.
set columns [expr {[llength $macros] / 2}]
set free_width [expr {$core_width - $columns * $macro_width}]
foreach row {north south} {
  set nets [tcl::mathop::+ {*}$channel_nets($row)]
  set density [expr {$nets / ($free_width + 2 * $margin_x)}]
  set widths {}
  set last [expr {[llength $channel_nets($row)] - 1}]
  set i 0
  foreach count $channel_nets($row) {
    set width [expr {$count / $density}]
    if {$i == 0 || $i == $last} {
      set width [expr {max($end_channel_min, $width - $margin_x)}]
    }
    lappend widths $width
    incr i
  }
  set centre [expr {$last / 2}]
  if {[lindex $widths $centre] < $centre_channel_min($row)} {
    # the centre channel's floor comes out of the inner channels in proportion
    set shortfall [expr {$centre_channel_min($row) - [lindex $widths $centre]}]
    set inner [expr {[tcl::mathop::+ {*}[lrange $widths 1 end-1]] - [lindex $widths $centre]}]
    set scaled {}
    set i 0
    foreach width $widths {
      if {$i > 0 && $i < $last && $i != $centre} {
        set width [expr {$width - $shortfall * $width / $inner}]
      } elseif {$i == $centre} {
        set width $centre_channel_min($row)
      }
      lappend scaled $width
      incr i
    }
    set widths $scaled
  }
  set x [expr {$core_x0 + [lindex $widths 0]}]
  set column_x($row) {}
  for {set column 0} {$column < $columns} {incr column} {
    lappend column_x($row) [expr {$site_width * round(($x - $core_x0) / $site_width) + $core_x0}]
    set x [expr {$x + $macro_width + [lindex $widths $column+1]}]
  }
  puts [format "%s channels at %.2f nets per um: %s um" $row $density [join [lmap width $widths {format %.1f $width}] { }]]
}

foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_stage(\d+)\W.*(u_img0|u_img1|u_grad_a|u_grad_b|u_tensor_a|u_tensor_b)\W} $name -> stage role]} {
    error "macro $name has no stage and role in its name"
  }
  set row [expr {[lsearch $macro_slots(north) $role] >= 0 ? "north" : "south"}]
  set column [expr {$stage * 3 + [lsearch $macro_slots($row) $role]}]
  set x [lindex $column_x($row) $column]
  set y [expr {$row eq "north" ? $north_y : $south_y}]
  set orient [lindex $macro_orient($row) $column]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-28s %s column %d  %s  (%.3f %.3f) (%.3f %.3f)" $name $row $column $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# rows and taps around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# channels keep most logic out and leave their mouths to the wires
set band_y0 [expr {$south_y + $macro_height}]
set band_y1 $north_y
set ring_channels [list [expr {$columns / 2 - 1}] [expr {$columns / 2 + 1}]]
# the end channels are narrower than a tapped row, so no cell may stand in them or in the halos above
# and below them
foreach row {south north} {
  set y0 [expr {$row eq "south" ? $core_y0 : $north_y - $macro_halo_y}]
  set y1 [expr {$row eq "south" ? $south_y + $macro_height + $macro_halo_y : $core_y1}]
  set west_x1 [expr {[lindex $column_x($row) 0] - $macro_halo_x}]
  set east_x0 [expr {[lindex $column_x($row) end] + $macro_width + $macro_halo_x}]
  if {$west_x1 > $core_x0} {
    create_blockage -region [list $core_x0 $y0 $west_x1 $y1]
  }
  if {$east_x0 < [$core xMax] / double($dbu)} {
    create_blockage -region [list $east_x0 $y0 [expr {[$core xMax] / double($dbu)}] $y1]
  }
}

foreach row {south north} {
  set edges [list $core_x0]
  foreach x $column_x($row) {
    lappend edges $x [expr {$x + $macro_width}]
  }
  lappend edges [expr {[$core xMax] / double($dbu)}]
  set channel 0
  foreach {x0 x1} $edges {
    if {$row eq "south"} {
      create_blockage -region [list $x0 $core_y0 $x1 [expr {$band_y0 - $mouth_depth}]] -max_density $channel_density
      create_blockage -region [list $x0 [expr {$band_y0 - $mouth_depth}] $x1 $band_y0] -soft
    } else {
      create_blockage -region [list $x0 $band_y1 $x1 [expr {$band_y1 + $mouth_depth}]] -soft
      if {$channel ni $ring_channels} {
        create_blockage -region [list $x0 [expr {$band_y1 + $mouth_depth}] $x1 $core_y1] -max_density $channel_density
      }
    }
    incr channel
  }
}

write_db $pnr_dir/1_floorplan.odb
write_def $pnr_dir/1_floorplan.def
