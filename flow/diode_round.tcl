# Diodes for the nets that the detailed routes leave over an antenna rule,
# then the router again on what changed, three rounds at most
source flow/setup.tcl
load_design $build/5_2_droute.odb
set_thread_count $::env(ROUTE_THREADS)
source flow/route_layers.tcl
set_padding
source flow/reset_nets.tcl

# A round took 29 minutes on the probe at 8 threads, so three at most.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  unroute_reset_nets
  detailed_route -output_drc $build/reports/5_2_diode_drc.rpt -droute_end_iter 20 -verbose 1
}

# Fill runs in a session of its own (flow/route_fill.tcl). Run here, after
# the router and the diodes' legalisation, filler_placement put fill over
# the fill_1 cells beside the tie cells (82 overlaps on route-13), and the
# stage failed after three good rounds.
write_db $build/5_2_diodes.odb
