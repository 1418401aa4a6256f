if {$argc != 2} {
  puts stderr "usage: tclsh pin_order.tcl DEF CSV"
  exit 2
}
lassign $argv def_file csv_file

# a DEF statement from its first token to its closing semicolon
proc next_statement {stream} {
  set text ""
  while {[gets $stream line] >= 0} {
    append text " " $line
    if {[string match {*;} [string trimright $line]]} {
      break
    }
  }
  return [regexp -all -inline {\S+} $text]
}

# shape of a pin port moved from its origin to the placement point
proc place_box {box x y orient} {
  lassign $box x1 y1 x2 y2
  switch $orient {
    N  { set corners [list $x1 $y1 $x2 $y2] }
    S  { set corners [list [expr {-$x1}] [expr {-$y1}] [expr {-$x2}] [expr {-$y2}]] }
    E  { set corners [list [expr {-$y1}] $x1 [expr {-$y2}] $x2] }
    W  { set corners [list $y1 [expr {-$x1}] $y2 [expr {-$x2}]] }
    FN { set corners [list [expr {-$x1}] $y1 [expr {-$x2}] $y2] }
    FS { set corners [list $x1 [expr {-$y1}] $x2 [expr {-$y2}]] }
    FE { set corners [list $y1 $x1 $y2 $x2] }
    FW { set corners [list [expr {-$y1}] [expr {-$x1}] [expr {-$y2}] [expr {-$x2}]] }
    default { error "unknown orientation $orient" }
  }
  lassign $corners a b c d
  return [list [expr {min($a, $c) + $x}] [expr {min($b, $d) + $y}] \
    [expr {max($a, $c) + $x}] [expr {max($b, $d) + $y}]]
}

set stream [open $def_file]
set dbu ""
set die ""
set declared ""
set pins {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
    continue
  }
  if {[regexp {^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> dx1 dy1 dx2 dy2]} {
    set die [list $dx1 $dy1 $dx2 $dy2]
    continue
  }
  if {[regexp {^\s*PINS\s+(\d+)\s*;} $line -> declared]} {
    break
  }
}
if {$dbu eq "" || $die eq "" || $declared eq ""} {
  close $stream
  puts stderr "pin_order: $def_file has no UNITS, DIEAREA or PINS before its pins"
  exit 1
}

# pins, each with its ports' shapes on the die
set ended 0
while {!$ended} {
  set tokens [next_statement $stream]
  if {[llength $tokens] == 0} {
    break
  }
  if {[lindex $tokens 0] eq "END" && [lindex $tokens 1] eq "PINS"} {
    set ended 1
    break
  }
  if {[lindex $tokens 0] ne "-"} {
    close $stream
    puts stderr "pin_order: unexpected statement in PINS: [lrange $tokens 0 5]"
    exit 1
  }
  set name [lindex $tokens 1]
  set direction ""
  set use SIGNAL
  set ports {}
  set shapes {}
  set placed ""
  set i 2
  set count [llength $tokens]
  while {$i < $count} {
    set token [lindex $tokens $i]
    switch $token {
      DIRECTION { set direction [lindex $tokens [incr i]] }
      USE { set use [lindex $tokens [incr i]] }
      PORT {
        if {[llength $shapes]} {
          lappend ports [list $shapes $placed]
        }
        set shapes {}
        set placed ""
      }
      LAYER {
        set layer [lindex $tokens [incr i]]
        while {[lindex $tokens $i+1] ne "("} {
          incr i
        }
        set box [list [lindex $tokens $i+2] [lindex $tokens $i+3] [lindex $tokens $i+6] [lindex $tokens $i+7]]
        lappend shapes [list $layer $box]
        incr i 8
      }
      FIXED - PLACED - COVER {
        set placed [list [lindex $tokens $i+2] [lindex $tokens $i+3] [lindex $tokens $i+5]]
        incr i 5
      }
    }
    incr i
  }
  if {[llength $shapes]} {
    lappend ports [list $shapes $placed]
  }
  lappend pins [list $name $direction $use $ports]
}
close $stream

set failures {}
if {!$ended} {
  lappend failures "the PINS section has no end"
}
if {[llength $pins] != $declared} {
  lappend failures "PINS declares $declared pins and holds [llength $pins]"
}

# edge of each shape, supply strap ends included
lassign $die die_x1 die_y1 die_x2 die_y2
proc micron {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}
set rows {}
foreach pin $pins {
  lassign $pin name direction use ports
  if {[llength $ports] == 0} {
    lappend failures "$name has no shape"
    continue
  }
  foreach port $ports {
    lassign $port shapes placed
    if {$placed eq ""} {
      lappend failures "$name is not placed"
      continue
    }
    lassign $placed x y orient
    foreach shape $shapes {
      lassign $shape layer box
      lassign [place_box $box $x $y $orient] x1 y1 x2 y2
      set edges {}
      if {$x1 == $die_x1} { lappend edges west }
      if {$x2 == $die_x2} { lappend edges east }
      if {$y1 == $die_y1} { lappend edges south }
      if {$y2 == $die_y2} { lappend edges north }
      if {[llength $edges] != 1} {
        lappend failures "$name on $layer touches [expr {[llength $edges] ? [join $edges { and }] : {no edge}}] of the outline"
        continue
      }
      set edge [lindex $edges 0]
      set position [expr {$edge in {north south} ? ($x1 + $x2) / 2.0 : ($y1 + $y2) / 2.0}]
      lappend rows [list $name [string tolower $direction] [string tolower $use] $edge $position $layer $x1 $y1 $x2 $y2]
    }
  }
}
if {[llength $failures]} {
  foreach failure $failures {
    puts stderr "pin_order: $failure"
  }
  exit 1
}

# positions from the south-west corner of the outline, west to east along the north and south edges and
# south to north along the others
set table [open $csv_file w]
puts $table "pin,direction,use,edge,order,position_um,layer,x1_um,y1_um,x2_um,y2_um"
set summary {}
foreach edge {north east south west} {
  set order 0
  foreach row [lsort -real -index 4 [lsearch -all -inline -index 3 $rows $edge]] {
    lassign $row name direction use edge position layer x1 y1 x2 y2
    incr order
    set offset [expr {$edge in {north south} ? $die_x1 : $die_y1}]
    puts $table [join [list $name $direction $use $edge $order [micron [expr {$position - $offset}]] $layer \
      [micron [expr {$x1 - $die_x1}]] [micron [expr {$y1 - $die_y1}]] \
      [micron [expr {$x2 - $die_x1}]] [micron [expr {$y2 - $die_y1}]]] ,]
  }
  lappend summary "$edge $order"
}
close $table
puts "pin_order: [llength $pins] pins, shapes by edge: [join $summary {, }]"
