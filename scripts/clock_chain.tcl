# the clock nets from the clock's source down to a pin, through the clock cells that drive them
proc clock_chain {pin_name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return {}
  }
  set chain [list [$iterm getNet]]
  while {[llength $chain] < 64} {
    set driver ""
    foreach candidate [[lindex $chain 0] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set input ""
    foreach candidate [[$driver getInst] getITerms] {
      set net [$candidate getNet]
      if {[$candidate isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set input $net
        break
      }
    }
    if {$input eq ""} {
      break
    }
    set chain [linsert $chain 0 $input]
  }
  return $chain
}
