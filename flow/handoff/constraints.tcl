# One mode's constraints as integration reads them, resolved on the routed block
source flow/handoff/corners.tcl
set mode $::env(MODE)
set_thread_count $::env(THREADS)

# every hand-off corner, so that each port delay's reference register is
# the one nearest its clock's mean at all of them
define_corners {*}[dict keys $handoff_corners]
foreach corner [dict keys $handoff_corners] {
  read_liberty -corner $corner $corner_liberty($corner)
  foreach file $sram_liberty {
    read_liberty -corner $corner $file
  }
}
read_db $::env(DATABASE)
foreach corner [dict keys $handoff_corners] {
  read_spef -corner $corner $handoff/urm_$corner.spef
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set scratch $handoff/urm_$mode.sdc.raw
write_sdc -no_timestamp $scratch

# The block's own runs assume a buf_4 on every input. The chip's drivers
# take its place, and a timing model written with it would count the buffer
# into every arc.
set handle [open $scratch]
set text [read $handle]
close $handle
file delete $scratch
regsub -all {\\\n\s*} $text { } text
set commands {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend commands $line
}

# mean clock arrival at each corner
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set latency_table [list [format "#   %-10s %14s %14s %14s" clock {*}[dict keys $handoff_corners]]]
foreach clock $clocks {
  set row [list $clock]
  foreach corner [dict keys $handoff_corners] {
    lappend row [format %.3f [mean_clock_arrival $clock $corner]]
  }
  lappend latency_table [format "#   %-10s %14s %14s %14s" {*}$row]
}

set handle [open $handoff/urm_$mode.sdc w]
puts $handle "# urm, $mode mode, for integration"
puts $handle "#"
puts $handle "# Written by flow/handoff/constraints.tcl from constraints/$mode.sdc on"
puts $handle "# $::env(DATABASE) with the hand-off parasitics. The $dropped driving cells"
puts $handle "# of the block's own runs are left out."
puts $handle "#"
if {"clk_cfg" in $clocks && "clk_core" in $clocks} {
  puts $handle "# clk_cfg is clk_core's source divided by two. At the block's pins each"
  puts $handle "# rising edge of clk_cfg must coincide with a rising edge of clk_core,"
  puts $handle "# because paths between the two clocks are timed."
  puts $handle "#"
}
puts $handle "# Each port delay counts from its clock's arrival at the -reference_pin"
puts $handle "# register, the one nearest the clock's mean arrival. Mean arrival after"
puts $handle "# the block's clock pin (ns):"
puts $handle [join $latency_table \n]
puts $handle ""
puts $handle [join $commands \n]
close $handle
puts "wrote $handoff/urm_$mode.sdc, $dropped driving cells left out"
