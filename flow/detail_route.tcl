# Detailed routing
source flow/setup.tcl
load_design $build/5_1_groute.odb

# The router takes more threads than the other stages, pinned all the same.
set_thread_count $::env(ROUTE_THREADS)
source flow/route_layers.tcl

detailed_route -output_drc $build/reports/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/5_2_antenna_routed.rpt

write_db $build/5_2_droute.odb
