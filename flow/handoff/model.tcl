# Liberty timing model of the routed block at one corner, functional mode

# One corner a session, because with several corners loaded the model of
# the fast corner takes the slow corner's clock-to-output and hides hold.
source flow/handoff/corners.tcl
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

define_corners $corner
read_liberty $corner_liberty($corner)
foreach file $sram_liberty {
  read_liberty $file
}
read_db $::env(DATABASE)
read_spef $handoff/urm_$corner.spef
read_sdc $handoff/urm_func.sdc

# The model holds the clocks' insertion delay in its arcs, so the SDC must
# propagate every clock.
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "[get_name $clock] is not propagated in $handoff/urm_func.sdc"
  }
}

write_timing_model -library_name urm_$corner -cell_name urm $handoff/urm_$corner.lib
