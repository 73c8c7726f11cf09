# ECO on the routed database: repair against its own extracted parasitics,
# then the router again on what changed (make eco, then make final
# ROUTED=6_1_eco)
source flow/setup.tcl
load_design $build/5_2_route.odb
set ::clock_tree_built 1
read_flow_constraints
source flow/sram_antenna.tcl
source flow/route_layers.tcl

# Parasitics extracted from the routed database, one file per corner.
# Without them the round has nothing to judge by.
foreach {corner file} [list slow $::env(SPEF_SLOW) fast $::env(SPEF_FAST)] {
  if {![file exists $file]} {
    error "no extracted parasitics for the $corner corner: $file"
  }
  read_spef -corner $corner $file
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Every cell's master and place before the repair, so that only the nets of
# cells that changed lose their wires.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The incremental global route needs the router's own state, which the
# database does not keep, so the nets are routed globally once more; their
# detailed wires stay as they are. The repair judges the nets that it
# leaves by the extracted parasitics and the nets that it changes by the
# estimate of the resizer.
# The decap cells of the fill stage count as ordinary cells to
# remove_fillers, and with them left in place the legalisation found no
# room for the repair's cells (route-12's ECO probe sat in it for over 15
# minutes), so the fill stage's cells all go and come back at the end.
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]] || [string match TIE_FILL_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
set_padding
global_route -congestion_iterations 30
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp -max_iterations 1000 -verbose
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -max_buffer_percent 8
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental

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
puts "nets to route again: $touched"

# The router stops with DRT-1231 on flops' reset pins when it runs again on
# its own routes, unless the nets that reach a reset pin are routed again
# too (the diode round's probe on route-12).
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

set_thread_count $::env(ROUTE_THREADS)
unroute_reset_nets
detailed_route -output_drc $build/reports/6_1_eco_drc.rpt -droute_end_iter 20 -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  unroute_reset_nets
  detailed_route -output_drc $build/reports/6_1_eco_drc.rpt -droute_end_iter 20 -verbose 1
}
check_antennas -report_file $build/reports/6_1_eco_antenna.rpt

source flow/fill.tcl
global_connect
check_supply_pins
write_db $build/6_1_eco.odb
