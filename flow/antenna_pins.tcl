# Diodes or buffers at the pins that the diode round leaves over an antenna rule
source flow/setup.tcl
load_design $build/5_2_diodes.odb
set_thread_count $::env(ROUTE_THREADS)
source flow/route_layers.tcl
source flow/reset_nets.tcl

# repair_antennas puts its diodes where the legaliser finds room, and the
# router may join them to the net above the layer that breaks the rule, so
# a few pins keep failing round after round (route-13: 4 nets after three
# rounds, up to 3.7 times the met3 limit). Here each such cell pin gets a
# diode of its own beside it, and a pin that still fails after that gets a
# buffer at the pin, which leaves it only a short wire. SRAM pins get the
# buffer at once. Their assumed gate area of 0.06 um2 puts a few hundred um
# of met3 past 11,600, the most that any diode area buys on that layer
# (route-13's csb1 nets stood at 19,074 against 8,338 with their diodes).
# The nets are routed again globally and in detail after each round, three
# rounds at most, and 5_2_antenna_pins.txt lists what was done. The step
# has a session of its own, so that a stop of the router here leaves the
# diode round's routes.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]

proc violating_pins {report} {
  set pins {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match "*(VIOLATED)*" $line] && [lsearch -exact $pins [list $net $pin]] < 0} {
      lappend pins [list $net $pin]
    }
  }
  close $file
  return $pins
}

set block [ord::get_db_block]
set log [open $build/reports/5_2_antenna_pins.txt w]
set tried {}
set pin_round 0
while {$pin_round < 3 && [check_antennas -report_file $build/reports/5_2_antenna_round.rpt]} {
  incr pin_round
  set_padding
  global_route -start_incremental
  foreach entry [violating_pins $build/reports/5_2_antenna_round.rpt] {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name terminal
    set inst [$block findInst $inst_name]
    lassign [[$inst findITerm $terminal] getAvgXY] found x y
    if {$pin_name ni $tried && ![[$inst getMaster] isBlock]} {
      set diode [odb::dbInst_create $block $diode_master antenna_pin_${pin_round}_[llength $tried]]
      $diode setLocation $x [lindex [$inst getLocation] 1]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      puts $log "round $pin_round: $net_name at $pin_name, diode [$diode getName]"
    } else {
      set buffer antenna_buffer_${pin_round}_[llength $tried]
      insert_buffer -buffer_cell $::buffer_cell -load_pins [get_pins $pin_name] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $buffer
      puts $log "round $pin_round: $net_name at $pin_name, buffer $buffer"
    }
    lappend tried $pin_name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect

  # Only the new cells may move, since every other cell has its routes.
  set settled {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match antenna_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend settled $inst
    }
  }
  detailed_placement
  foreach inst $settled {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  unroute_reset_nets
  detailed_route -output_drc $build/reports/5_2_diode_drc.rpt -droute_end_iter 20 -verbose 1
}
puts $log "left after $pin_round rounds: [check_antennas -report_file $build/reports/5_2_antenna_round.rpt] nets"
close $log

global_connect
check_supply_pins
write_db $build/5_2_pins.odb
