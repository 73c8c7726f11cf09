# Congestion map of the repaired placement's global route, as a table per gcell
source flow/setup.tcl
load_design $build/4_2_repair.odb
source flow/route_layers.tcl
# The map matters most where the routes overflow, so the route goes on with it.
global_route -congestion_iterations 30 -allow_congestion
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $build/reports/congestion.csv
