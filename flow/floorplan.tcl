# Floorplan: outline from the synthesised netlist, rows and tracks
source flow/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach file $sram_lef {
  read_lef $file
}
read_verilog $build/1_synth.v
link_design urm
prepare_design

read_constraints constraints/func.sdc
check_constraints constraints/func.sdc

# Utilisation counts standard cells and SRAMs over the core, 1.3:1 wide.
initialize_floorplan -utilization 45 -aspect_ratio [expr {1 / 1.3}] -core_space 10 -site $site
source $kit_platform/make_tracks.tcl
set_routing_layers -signal met1-met5 -clock met3-met5

report_design_area
write_db $build/2_1_floorplan.odb
