# Floorplan: the frozen outline, rows and tracks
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

# The outline was fixed at RTL freeze from 45% utilisation at 1.3:1 (the
# specification derives it), so later RTL changes do not move it.
set die_width 2667.615
set die_height 2056.63
set core_space 10.0
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr {$die_width - $core_space}] [expr {$die_height - $core_space}]]
source $kit_platform/make_tracks.tcl
set_routing_layers -signal met1-met5 -clock met3-met5

report_design_area
write_db $build/2_1_floorplan.odb
