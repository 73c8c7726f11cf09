# Global routing and timing repair against its parasitics
source flow/setup.tcl
load_design $build/4_2_repair.odb
set ::clock_tree_built 1
read_flow_constraints
source flow/sram_antenna.tcl
source flow/pin_buffers.tcl

source flow/route_layers.tcl

# Trunks, the upper two H-tree levels and the context bank roots keep their
# cells FIRM through the legalisations of this stage, so that no repair
# reroutes these nets, since the global router can stop with GRT-0183 (heap
# underflow) on clock nets during repair. They take no spacing rule, since
# on an overflowing placement the router drops such a rule one net per round
# of 30 congestion iterations (route-21).
set block [ord::get_db_block]
set trunk_cells {}
foreach net [$block getNets] {
  if {[regexp {^clock_(core|cfg|up)_(trunk_\d+|quadrant_\d+|quadrant_\d+_pair_\d+|bank_root_\d+)_net$} [$net getName]]} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend trunk_cells $inst
      }
    }
  }
}
puts "[llength [lsort -unique $trunk_cells]] cells held on the trunk nets"

# Overflow that the congestion iterations leave goes to the detailed router,
# and congestion.rpt lists its gcells.
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair against the routed wire. The resizer reroutes the nets that it
# changes itself; only the legalisation after it runs inside an incremental
# block (wrapping the repair too counted its reroutes twice: GRT-0228, an edge
# usage of 65535, in route-3).
# The repair procedure of the other stages spent 30 minutes here on route-3
# with the worst path held at -1.50 ns; this bounded setup repair took
# route-5 from -2.40 to -1.47 ns in 25 minutes.
# Route-10's extracted slews ran up to a third over this estimate (873 pins
# over 0.75 ns at ss, worst 0.996 ns, where the estimate left 32 over 0.675),
# since the estimate assumes twice the minimum spacing. The margins here
# allow for that.
repair_design_at_pins -slew_margin 25 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp -max_iterations 1500 -verbose
# Hold keeps 0.12 ns at the estimate: on route-12 this stage left hold at
# +0.050 ns at its estimate, and extracted at ff one input path
# (s0_axis_tkeep[2] into an intake FIFO entry) came out at -0.020 ns.
repair_timing -hold -hold_margin 0.12 -setup_margin 0.0 -max_buffer_percent 8
# Slew and load once more after the timing repair. On route-12 this stage
# ended with 106 pins over the slew limit at its own estimate (up to 1.43 ns
# on the read-ahead queue's fanout buffers, fed from the page SRAM outputs),
# and the same nets led the 447 that sign-off found extracted at ss (worst
# 1.489 ns on fanout59918).
repair_design_at_pins -slew_margin 25 -cap_margin 20
# Route-19's repair (row AH's RTL with tree-7) resized 5,217 cells, and its
# incremental route then stopped with GRT-0116 after asking for an 18%
# reserve in place of 20%. This route and the two in the shift steps below
# therefore leave their overflow to the detailed router. Each writes its
# gcells over capacity to reports/congestion.rpt, in place of the first
# route's.
set_padding
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Shift balance again, on the repaired design's global routes. On route-12
# the tree stage left the domains balanced in shift at its estimate, but the
# repairs after it, which see scan_clk as data in the functional mode,
# buffered its branch to clk_up's mux (1.91 ns from the port against
# 0.62 ns to clk_cfg's), and the extracted shift mode failed removal from
# rst_up_n by 1.029 ns and hold into the FIFO's write-pointer synchroniser
# by 0.714 ns at ss.
source flow/clock_measure.tcl
source flow/shift_hold.tcl
estimate_parasitics -global_routing
sta::worst_slack_cmd max
set up_clock_pins [dict get [register_pins_by_clock slow] clk_up]
balance_shift route_scan_delay {estimate_parasitics -global_routing} {
  set_padding
  global_route -start_incremental
} {
  detailed_placement
  global_route -end_incremental -allow_congestion
}
# Hold in shift into the clk_up registers, with 0.2 ns in hand at the
# estimate. At 0.4 ns the step put 273 cells before the FIFO's output
# registers in its first round and 121 in its second, whose incremental
# global route then stopped with GRT-0232 (congestion too high) around the
# FIFO; at 0.2 ns it takes only the six synchroniser inputs. On tree-7's
# repaired routes five such buffers stopped the stage with GRT-0116, though
# the same five routed clean before the repair. With the overflow left to
# the detailed router, tree-7's stage ended with three gcells over by one
# track each. The delay cells are made in OpenDB, as the shift balance makes
# its own, because insert_buffer inside the incremental route stopped
# route-19's stage with EST-0104 (inconsistent parasitics state).
mend_shift_hold $up_clock_pins 0.2 shift_hold {estimate_parasitics -global_routing} {
  set_padding
  global_route -start_incremental
} {
  detailed_placement
  global_route -end_incremental -allow_congestion
}
check_placement -verbose
foreach inst [lsort -unique $trunk_cells] {
  $inst setPlacementStatus PLACED
}

write_db $build/5_1_repaired.odb
