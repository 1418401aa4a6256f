# total routed length of the signal nets of a layout, in um, and the count of routed nets; a figure for
# the run records, which judges nothing
read_db $::env(WIRE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set total 0
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  incr total [$wire getLength]
  incr nets
}
if {!$nets} {
  puts "wire length: no routed net in $::env(WIRE_DB)"
  exit 1
}
set channel [open $::env(WIRE_REPORT) w]
puts $channel [format "signal wire %.0f um on %d routed nets, %s" [expr {$total / double($dbu)}] $nets $::env(WIRE_DB)]
close $channel
