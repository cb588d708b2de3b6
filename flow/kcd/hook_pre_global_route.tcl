# The routing stage's first global route takes the top's options. Its incremental routes in the
# repairs stay plain, and the router's critical-net share, which it keeps between calls, is cleared
# after the first route. With the options on its incremental routes, the tree step's balancing
# stopped in OpenSTA (STA-2300, a vertex whose level changed while it was queued).
rename global_route global_route_plain
proc global_route {args} {
  if {"-start_incremental" in $args || "-end_incremental" in $args} {
    global_route_plain {*}$args
    return
  }
  global_route_plain {*}$args {*}$::route_global_options
  grt::set_critical_nets_percentage 0
  grt::set_resistance_aware 0
}
