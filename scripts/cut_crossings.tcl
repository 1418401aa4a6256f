source [file dirname [info script]]/../flow/settings.tcl

# The routed layout's wires across each macro row's cut, layer by layer: the same gcell line that the
# channel bound takes as the line between a row and the band. Every wire segment that spans the line
# counts once, on the layer it lies on: vertical layers in their own direction, horizontal layers as
# wrong-way jogs. This is a measurement beside the channel bound, which counts the tracks of the
# global router's grid; it passes or fails nothing, but stops when the database has no routed wires.

read_db $::env(CUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "cut crossings: [file tail $::env(CUT_DB)] has no gcell grid"
}
set die [$block getDieArea]
set core [$block getCoreArea]
set lines_y [concat [$grid getGridY] [$die yMax]]

# the rows' outlines and the gcell line of each row's cut, as the channel bound draws them: a gcell
# belongs to the row when its centre lies within the row's height
set cuts {}
foreach row {south north} {
  set y0 {}
  set y1 {}
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set north [expr {[$box yMin] > ([$core yMin] + [$core yMax]) / 2}]
    if {($row eq "north") == $north} {
      set y0 [expr {$y0 eq "" ? [$box yMin] : min($y0, [$box yMin])}]
      set y1 [expr {$y1 eq "" ? [$box yMax] : max($y1, [$box yMax])}]
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  if {$y0 eq ""} {
    error "cut crossings: no macro in the $row row"
  }
  set first -1
  set last -1
  for {set j 0} {$j < [llength $lines_y] - 1} {incr j} {
    set centre [expr {([lindex $lines_y $j] + [lindex $lines_y $j+1]) / 2}]
    if {$centre >= $y0 && $centre <= $y1} {
      if {$first < 0} {
        set first $j
      }
      set last $j
    }
  }
  set line [expr {$row eq "north" ? [lindex $lines_y $first] : [lindex $lines_y $last+1]}]
  lappend cuts [list $row $line $spans]
}

# segments of every signal net's wire, point to point along each path
set counts [dict create]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set crossed [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {[llength $previous]} {
        lassign $previous px py
        set layer [[$decoder getLayer] getName]
        foreach cut $cuts {
          lassign $cut row line spans
          if {$px == $x && min($py, $y) < $line && max($py, $y) > $line} {
            set place channel
            foreach span $spans {
              if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
                set place macro
              }
            }
            dict incr counts "$row $layer"
            dict incr counts "$row $place"
            dict set crossed $row 1
          }
        }
      }
      set previous [list $x $y]
    }
  }
  odb::delete_dbWireDecoder $decoder
  foreach row [dict keys $crossed] {
    dict incr counts "$row nets"
  }
}
if {$routed == 0} {
  error "cut crossings: [file tail $::env(CUT_DB)] has no routed signal net"
}

set report [open $::env(CUT_REPORT) w]
set header [format "%-6s %9s %6s %6s %6s %6s %6s %8s %7s" row cut_um nets met1 met2 met3 met4 channels macros]
puts $report $header
puts $header
foreach cut $cuts {
  lassign $cut row line
  set values {}
  foreach key {nets met1 met2 met3 met4 channel macro} {
    lappend values [expr {[dict exists $counts "$row $key"] ? [dict get $counts "$row $key"] : 0}]
  }
  set text [format "%-6s %9.2f %6d %6d %6d %6d %6d %8d %7d" $row [expr {$line / double($dbu)}] {*}$values]
  puts $report $text
  puts $text
}
close $report
