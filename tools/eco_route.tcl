# detailed routing of an engineering change with the router's own antenna cure, metal bridges on the
# changed nets, which add no cells; the arguments are detailed_route's
proc route_bridging_antennas {args} {
  detailed_route {*}$args -bridge_antennas
}
