# netlist, gatesyn's cell report by module, top module, instance depth
lassign $argv netlist cell_report top depth
if {$depth eq ""} {
  set depth 3
}

# area of each cell type
set channel [open $cell_report]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count area type] && $count > 0} {
    set cell_area($type) [expr {$area / $count}]
  }
}
close $channel

# instances of each module
set channel [open $netlist]
set module ""
while {[gets $channel line] >= 0} {
  if {[regexp {^module (\S+?)\(} $line -> module]} {
    set children($module) {}
  } elseif {$module ne "" && [regexp {^  (\S+) (\S+) +\($} $line -> type name]} {
    lappend children($module) $type [string trimleft $name \\]
  }
}
close $channel
if {![info exists children($top)]} {
  puts stderr "no module $top in $netlist"
  exit 1
}

# totals of a module with everything below it
proc total {module} {
  global children cell_area totals
  if {[info exists totals($module)]} {
    return $totals($module)
  }
  set cells 0
  set registers 0
  set area 0.0
  foreach {type name} $children($module) {
    if {[info exists children($type)]} {
      lassign [total $type] sub_cells sub_registers sub_area
      incr cells $sub_cells
      incr registers $sub_registers
      set area [expr {$area + $sub_area}]
    } elseif {[info exists cell_area($type)]} {
      incr cells
      if {[regexp {__(s?e?df|df)} $type]} {
        incr registers
      }
      set area [expr {$area + $cell_area($type)}]
    } else {
      puts stderr "no area for $type in $cell_report"
      exit 1
    }
  }
  set totals($module) [list $cells $registers $area]
  return $totals($module)
}

# one row for each instance down to the given depth
proc rows {module path level} {
  global children depth
  lassign [total $module] cells registers area
  regsub {(__[0-9a-f]+)?(\$\d+)?$} $module {} unit
  puts [format "%-36s %-22s %8d %8d %12.1f" $path $unit $cells $registers $area]
  if {$level >= $depth} {
    return
  }
  foreach {type name} $children($module) {
    if {[info exists children($type)]} {
      rows $type $path/$name [expr {$level + 1}]
    }
  }
}

puts [format "%-36s %-22s %8s %8s %12s" instance module cells flops area_um2]
rows $top $top 0
