# Global routing, timing repair against its parasitics, antenna repair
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

source flow/route_layers.tcl
global_route -congestion_iterations 30 \
  -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair against the routed wire. The resizer reroutes the nets that it
# changes itself; only the legalisation after it runs inside an incremental
# block (wrapping the repair too counted its reroutes twice: GRT-0228, an edge
# usage of 65535, in route-3).
# Setup repair stops after 1,500 iterations here: on route-3 it spent 30
# minutes and 1,900 iterations against the global routes with the worst path
# stuck at -1.50 ns.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp -max_iterations 1500 -verbose
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -max_buffer_percent 8
set_placement_padding -masters $tie_cell -left 1 -right 1
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Diodes where the global routes break an antenna rule, with a 30% margin,
# since the detailed routes differ from the global ones.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas

# Fill and decap go in before detailed routing, so that the router sees
# their rails.
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose

global_connect
check_supply_pins
write_db $build/5_1_groute.odb
