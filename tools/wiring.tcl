# opens, dead ends, rings and joints of the routed metal, by the router's own command
proc wiring_faults {} {
  return [check_wiring]
}
