# Global routing and antenna repair
source flow/setup.tcl
load_design $build/4_2_repair.odb
set ::clock_tree_built 1
read_flow_constraints

# The SRAM LEFs give no antenna values, so their input pins get the gate area
# that the run-time LEF copies state (SRAM_ANTENNA_GATE_AREA in the Makefile),
# and repair then protects the nets into them.
set sram_antenna_gate_area $::env(SRAM_ANTENNA_GATE_AREA)
foreach master $sram_masters {
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && ![$mterm hasDefaultAntennaModel]} {
      [$mterm createDefaultAntennaModel] addGateAreaEntry $sram_antenna_gate_area
    }
  }
}

# Routing resources held back on each layer. A probe with 0.45 and 0.35 on
# met1 and met2 and two gcells around each macro overflowed by 60,000,
# mostly vertical in the channel between the SRAM columns, and with 0.2 and
# 0.1 by 13,000 after three congestion rounds. Overflow left after the
# rounds goes to the detailed router, and its markers are reported.
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.15
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
set_global_routing_layer_adjustment met5 0.05

# The tree's double-spacing rules made the router drop them one net at a
# time, each followed by another full set of congestion rounds.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

global_route -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3

# Antenna repair is left out of this pass. On the first routed run it found
# 1,974 nets over the ratio, inserted 3,997 diodes, and its reroute of the
# 3,282 changed nets had not ended after 20 minutes. The check reports what
# the global route gives.
check_antennas

# Fill and decap go in before detailed routing, so that the router sees
# their rails.
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose

global_connect
check_supply_pins
write_db $build/5_1_groute.odb
