# Parasitics of a one-corner session, estimated from the global routes or the placement

# The layer values of the other corner are skipped, since that corner
# does not exist in this session.
proc this_corner_only {command args} {
  set at [lsearch -exact $args -corner]
  if {$at < 0 || [lindex $args $at+1] eq $::session_corner} {
    $command {*}$args
  }
}
foreach command {set_layer_rc set_wire_rc} {
  rename $command every_corner_$command
  interp alias {} $command {} this_corner_only every_corner_$command
}
source flow/rc.tcl

if {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routing guides"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
