# Routability probe: a global route at the flow's layer reserve with ten
# congestion iterations, on any legal database of the flow, with no repair.
# It ranks netlists and stages against each other; the flow's own global
# route stage, after the tree and its repair, is what judges a layout.
#
#   PROBE_DB=build/urm/4_2_repair.odb PROBE_OUT=build/urm/reports/probe \
#     openroad -no_init -no_splash -exit scripts/floorplan/route_probe.tcl
#
# Without PROBE_DB it takes the wirelength-only placement that the fanout
# trees stand on (3_0_fanout.odb), legalised here, which needs no timing run.
source flow/setup.tcl
if {[info exists ::env(PROBE_DB)]} {
  load_design $::env(PROBE_DB)
} else {
  load_design $build/3_0_fanout.odb
  set_padding
  detailed_placement
}
source flow/route_layers.tcl
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $::env(PROBE_OUT).rpt
