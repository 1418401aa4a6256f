# marks for a picture of the clock network: its cells, and the nets of a non-default rule
read_db $::env(MARKS_DB)
set cells {}
set nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend cells [[$iterm getInst] getName]
    }
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend nets [$net getName]
  }
}
set channel [open $::env(MARKS_FILE) w]
puts $channel [list set path_old_cells [lsort -unique $cells]]
puts $channel [list set path_new_cells {}]
puts $channel [list set path_nets $nets]
close $channel
puts "clock marks: [llength [lsort -unique $cells]] cells, [llength $nets] nets of a non-default rule"
