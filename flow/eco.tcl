# ECO on the routed database: timing repair against its own extracted
# parasitics, then the router on the nets that the repair changed
source flow/setup.tcl
load_design $build/5_2_route.odb
set ::clock_tree_built 1
read_flow_constraints
source flow/sram_antenna.tcl
source flow/pin_buffers.tcl
source flow/route_layers.tcl
source flow/reset_nets.tcl
set block [ord::get_db_block]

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

set antenna_before [check_antennas]
puts "nets over the antenna rule before the ECO: $antenna_before"

# fill out
# The fill stage's decap cells are ordinary cells to remove_fillers, and
# with them in place the legalisation found no room for the repair's cells
# (route-12's probe sat in it for over 15 minutes), so every cell that the
# fill stage made goes here and route_fill.tcl fills again afterwards.
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]] || [string match TIE_FILL_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

# cells and nets as routed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# repair
# The incremental global route routes only the nets that the repair
# changes, and every other net keeps the guides that its detailed route
# used. The repair takes the extracted parasitics for the nets that it
# leaves alone and wire-load estimates for those it changes (EST-0027).
set_padding
global_route -start_incremental
repair_design_at_pins -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp -max_iterations 1000 -verbose
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -max_buffer_percent 8
repair_design_at_pins -slew_margin 10 -cap_margin 10
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# legalise new and resized cells only
# Every other cell is locked, since a free legalisation moves whole rows
# and their wires with them (route-12's probe: 62,164 markers after the
# router's first pass).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of changed nets
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    dict set changed $name 1
  }
}
set removed 0
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

set rerouted 0
set rerouted_clock 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set stale [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$stale} {
      break
    }
    set stale [dict exists $changed [[$iterm getInst] getName]]
  }
  if {$stale} {
    if {[$net getSigType] eq "CLOCK"} {
      incr rerouted_clock
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO cells: [dict size $changed] new, resized or moved, $removed removed"
puts "ECO nets to route again: $rerouted, $rerouted_clock of them clock nets"

# The global router destroys the wires of every net that it routes. Left to
# clear the overflow of the new routes, it also ripped up every net through
# the overflowing gcells (1,211 routed nets on route-13), so the overflow is
# allowed and left to the detailed router, which has the 0.2 layer reserve.
global_route -end_incremental -allow_congestion

set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
    incr unwired
  }
}
puts "ECO nets without wires after the global route: $unwired"

# routing
# The router keeps the routes that it finds and works only where wires are
# missing or markers stand. A route that ends with markers stops the ECO,
# and its routes are written as 6_1_eco_unfinished.odb to be looked at.
# Every reset net is routed again with the changed nets. Kept with their
# wires, they stopped the router with DRT-1231 (a reset pin without an
# access point) in its third pass, and a second call of the router in the
# same session then stood still at the markers of the stopped one.
proc route_changes {report} {
  unroute_reset_nets
  detailed_route -output_drc $report -droute_end_iter 20 -verbose 1
  set markers 0
  if {[file exists $report]} {
    set channel [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  puts "router markers left: $markers"
  if {$markers} {
    write_db $::build/6_1_eco_unfinished.odb
    error "the router left $markers markers"
  }
}

set_thread_count $::env(ROUTE_THREADS)
route_changes $build/reports/6_1_eco_drc.rpt

# Diodes only for nets beyond those over the rule before the ECO. The
# routed database keeps a few that diodes do not mend (4 on route-13), and
# each round costs another pass of the router. Two rounds left one net in
# trial eco-1 on route-17's routes, so there are three.
# The diodes' guides allow the overflow that the global route above left.
# Without that, the router stopped before its first pass with DRT-0352
# (input route guides are congested).
for {set round 0} {$round < 3 && [check_antennas] > $antenna_before} {incr round} {
  repair_antennas -allow_congestion
  route_changes $build/reports/6_1_eco_drc.rpt
}
# A net left over the rule is judged with the other figures, so that the
# flow can keep the input and show the routes.
set antenna_after [check_antennas -report_file $build/reports/6_1_eco_antenna.rpt]
puts "nets over the antenna rule after the ECO: $antenna_after"
write_db $build/6_1_eco_routes.odb
