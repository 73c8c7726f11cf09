# Global routing and antenna repair
source flow/setup.tcl
load_design $build/4_2_repair.odb
set ::clock_tree_built 1
read_flow_constraints
source flow/scan_ports.tcl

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

# Routing resources held back on each layer. The SRAM channels crowd met1
# and met2 at their mouths.
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0.1
set_macro_extension 2

global_route -congestion_iterations 50 \
  -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_antennas sky130_fd_sc_hd__diode_2/DIODE -iterations 5 -ratio_margin 30
check_antennas

# Fill and decap go in before detailed routing, so that the router sees
# their rails.
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose

global_connect
check_supply_pins
write_db $build/5_1_groute.odb
