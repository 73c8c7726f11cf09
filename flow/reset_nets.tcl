# Reset nets unrouted before the router runs again on its own routes

# Run again on its own routes, the router stopped with DRT-1231 (a pin
# without an access point) at some flops' reset pins, on route-10 and
# route-12. With the wires of every net that reaches a reset pin destroyed
# first, a probe on route-12's routes got through: 1,008 diodes, 621 reset
# nets routed again, 1 marker after 12 passes, and 39 of 541 nets left over
# the antenna rule after one round.
proc unroute_reset_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        odb::dbWire_destroy [$net getWire]
        incr count
        break
      }
    }
  }
  puts "reset nets to route again: $count"
}
