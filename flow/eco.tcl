# ECO on the routed database: repair against extracted parasitics, reroute what changed
source flow/setup.tcl
load_design $build/5_2_route.odb
set ::clock_tree_built 1
read_flow_constraints

# Parasitics extracted by the sign-off run of the routed database, one file
# per corner. Without them the round has nothing to judge by.
foreach {corner file} [list slow $::env(SPEF_SLOW) fast $::env(SPEF_FAST)] {
  if {![file exists $file]} {
    error "no extracted parasitics for the $corner corner: $file"
  }
  read_spef -corner $corner $file
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Every cell's master and place before the repair, so that only the nets of
# cells that changed lose their wires.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
set_padding
global_route -start_incremental
repair_stage 0.02
detailed_placement

set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "nets rerouted: $touched"
global_route -end_incremental

set_thread_count $::env(ROUTE_THREADS)
source flow/route_layers.tcl
detailed_route -output_drc $build/reports/6_1_eco_drc.rpt -verbose 1
for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $build/reports/6_1_eco_drc.rpt -verbose 1
}
check_antennas

source flow/fill.tcl
global_connect
check_supply_pins
write_db $build/6_1_eco.odb
