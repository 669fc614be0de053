# Router options of the ECO's detailed route

# Hold routed nets in place: the router moves a routed net to make way for new wires unless the
# net is named among those that come first.
proc held_route_options {nets} {
  return [list -first_nets $nets]
}
