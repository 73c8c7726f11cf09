# Corners of the hand-off views
source flow/kit.tcl

# Each cell corner is extracted at the RC corner that goes with it. The
# platform's rcx_patterns.rules holds one nominal set, so every corner takes
# the kit's own rules, correlated to Calibre.
set handoff_corners {
  ss_100C_1v60 max
  tt_025C_1v80 nom
  ff_n40C_1v95 min
}
set rules_folder $::env(PDK_ROOT)/sky130A/libs.tech/openlane

foreach {corner rc} $handoff_corners {
  set corner_liberty($corner) $kit_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  set corner_rules($corner) $rules_folder/rules.openrcx.sky130A.$rc.calibre
}

set handoff $::env(HANDOFF)
file mkdir $handoff
