# The routing stage's global_route calls, the incremental ones of the repairs too, take the top's
# options. The command is wrapped here, since the partitions route with the plain command.
rename global_route global_route_plain
proc global_route {args} {
  global_route_plain {*}$args {*}$::route_global_options
}
