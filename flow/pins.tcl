source [file dirname [info script]]/settings.tcl

read_db $pnr_dir/2_scan.odb
load_views

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# centre channels from the macro rows
set north {}
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
      lappend north $edges
    } else {
      lappend south $edges
    }
  }
}
set north [lsort -real -index 0 $north]
set south [lsort -real -index 0 $south]
set middle [expr {[llength $north] / 2}]
proc channel {row index} {
  return [list [lindex $row $index-1 1] [lindex $row $index 0]]
}
set north_channel [channel $north $middle]
set south_channel [channel $south $middle]
set ring_in_channel [channel $north [expr {$middle - 1}]]
set ring_out_channel [channel $north [expr {$middle + 1}]]
set band_y0 [lindex $south 0 3]
set band_y1 [lindex $north 0 2]
puts [format "north centre channel %.2f to %.2f um, south centre channel %.2f to %.2f um, band %.2f to %.2f um" \
  {*}$north_channel {*}$south_channel $band_y0 $band_y1]

proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [$::block getBTerms] {
      if {[regexp "^$pattern\$" [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# a row of pins centred on a point of an edge, met2 and met4 taking turns on the north and south edges
proc pin_row {names edge centre} {
  set count [llength $names]
  if {$edge in {north south}} {
    set first [expr {round($centre / $::pin_pitch - ($count / 2 + 1) / 2.0)}]
    set y [expr {$edge eq "north" ? $::die_y1 - $::pin_length / 2 : $::pin_length / 2}]
    set i 0
    foreach name $names {
      set track [expr {$first + $i / 2}]
      if {$i % 2 == 0} {
        set layer met2
        set x [expr {$track * $::pin_pitch + 0.23}]
      } else {
        set layer met4
        set x [expr {$track * $::pin_pitch + 0.46}]
      }
      place_pin -pin_name $name -layer $layer -location [list $x $y] \
        -pin_size [list $::pin_width($layer) $::pin_length] -force_to_die_boundary
      incr i
    }
  } else {
    set pitch [expr {2 * 0.68}]
    set first [expr {round($centre / $pitch - $count / 2.0)}]
    set x [expr {$edge eq "east" ? $::die_x1 - $::pin_length / 2 : $::pin_length / 2}]
    set i 0
    foreach name $names {
      set y [expr {($first + $i) * $pitch + 0.34}]
      place_pin -pin_name $name -layer met3 -location [list $x $y] \
        -pin_size [list $::pin_length $::pin_width(met3)] -force_to_die_boundary
      incr i
    }
  }
}

# stream pins on the west and east edges, at the band's middle
set band_middle [expr {($band_y0 + $band_y1) / 2}]
pin_row [ports {s_axis_tdata.*} s_axis_tvalid s_axis_tlast s_axis_tuser s_axis_tready] west $band_middle
pin_row [ports {m_axis_tdata.*} m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tready] east $band_middle

# ring requests in through the north channel west of the centre, with the ring clock and reset, and out
# through the one east of it; the centre channel keeps only the macro wires, since a reset net there
# detoured through the next channel in run L5
set ring_in [ports ring_in_ready ring_in_valid ring_in_write ring_in_done {ring_in_addr.*} {ring_in_data.*}]
set ring_out [ports ring_out_valid ring_out_write ring_out_done {ring_out_addr.*} {ring_out_data.*}]
proc middle_of {channel} {
  return [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
}
pin_row [concat [lreverse $ring_in] [ports ring_clk ring_rst_n]] north [middle_of $ring_in_channel]
pin_row $ring_out north [middle_of $ring_out_channel]

# clock, reset and test pins in the south centre channel
pin_row [concat [ports {scan_in.*}] [ports rst_n scan_en clk test_mode] [ports {scan_out.*}]] south \
  [middle_of $south_channel]

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

# ring port registers in a fence at the north pins, and the rest of the channel kept for their wires
# and buffers
proc register_at {net pin} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      return [$iterm getInst]
    }
  }
  return NULL
}
foreach {direction channel} [list in $ring_in_channel out $ring_out_channel] {
  set port_registers {}
  foreach name [set ring_$direction] {
    set net [[$block findBTerm $name] getNet]
    set register [register_at $net [expr {$direction eq "in" && $name ne "ring_in_ready" ? "D" : "Q"}]]
    if {$register eq "NULL"} {
      error "port $name has no port register"
    }
    lappend port_registers $register
  }
  set fence_x0 [expr {[lindex $channel 0] + $macro_halo_x}]
  set fence_x1 [expr {[lindex $channel 1] - $macro_halo_x}]
  set fence_y0 [expr {$core_y1 - $port_fence_depth}]
  set region [odb::dbRegion_create $block ring_${direction}_ports]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($fence_x0 * $dbu)}] [expr {round($fence_y0 * $dbu)}] \
    [expr {round($fence_x1 * $dbu)}] [$core yMax]
  set group [odb::dbGroup_create $region ring_${direction}_ports]
  foreach register $port_registers {
    $group addInst $register
  }
  create_blockage -region [list [lindex $channel 0] $band_y1 [lindex $channel 1] $fence_y0] -soft
  puts [format "%d ring port registers fenced in the north channel at %.1f um, above %.1f um" \
    [llength $port_registers] [middle_of $channel] $fence_y0]
}

write_db $pnr_dir/3_pins.odb
write_def $pnr_dir/3_pins.def
