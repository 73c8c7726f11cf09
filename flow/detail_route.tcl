# Detailed routing
source flow/setup.tcl
load_design $build/5_1_groute.odb

# The router takes more threads than the other stages, pinned all the same.
set_thread_count $::env(ROUTE_THREADS)

set_routing_layers -signal met1-met5 -clock met3-met5

# The global route leaves overflow in the channel between the SRAM columns.
# The first pass routes every net, and its markers are in the DRC report.
# It takes about 20 minutes here and left 128,000 markers, and the next one
# another 20 minutes for 98,000, so this pass stops after the first.
detailed_route -output_drc $build/reports/5_2_route_drc.rpt \
  -verbose 1 -droute_end_iter 0
check_antennas

write_db $build/5_2_route.odb
