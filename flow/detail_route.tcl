# Detailed routing
source flow/setup.tcl
load_design $build/5_1_groute.odb

# The router takes more threads than the other stages, pinned all the same.
set_thread_count $::env(ROUTE_THREADS)
source flow/route_layers.tcl

# Twenty passes at most. Route-10 stood at 23 markers after 14 passes and
# route-11 at 3 after 17, each later pass taking about 6 minutes, and the
# router's default of 64 would hold the stage for hours on the last few.
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -droute_end_iter 20 -verbose 1
check_antennas -report_file $build/reports/5_2_antenna_routed.rpt

write_db $build/5_2_droute.odb
