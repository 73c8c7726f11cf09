# Parasitics of the routed block at one corner, extracted by OpenRCX
source flow/handoff/corners.tcl
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
read_db $::env(DATABASE)

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $corner_rules($corner)
write_spef $handoff/urm_$corner.spef
