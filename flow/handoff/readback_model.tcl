# Read-back of one corner's Liberty model in OpenSTA against the flat
# block's port figures
# Seen to fail on route-1's views with the ff model given as the ss one
# (MODELS=folder): all 18 figures, by 0.17 to 6.55 ns.
source flow/handoff/measure.tcl
set handoff $::env(HANDOFF)
set corner $::env(CORNER)
set models $handoff
if {[info exists ::env(MODELS)] && $::env(MODELS) ne ""} {
  set models $::env(MODELS)
}
set model $models/urm_$corner.lib
set out $handoff/readback

# A model figure passes within 50 ps or 2% of the flat block's, whichever
# is larger. The block's figure with its OCV derates is printed beside it,
# since write_timing_model leaves the derates out.
set tolerance_ns 0.05
set tolerance_share 0.02

define_corners $corner
read_liberty $model
set cell [get_lib_cells */urm]
if {[llength $cell] != 1} {
  error "$model holds no cell urm"
}
set library [get_name [get_property $cell library]]

# Every port of the block is a pin of the model, and every clock a clock
# pin. The model gives the supply ports as plain pins without arcs.
set ports {}
set handle [open $out/ports.txt]
foreach line [split [string trim [read $handle]] \n] {
  dict set ports {*}$line
}
close $handle
set problems {}
set pins {}
set clocks {}
foreach pin [get_lib_pins $library/urm/*] {
  set name [get_name $pin]
  if {[$pin is_bus]} {
    continue
  }
  dict set pins $name [get_property $pin direction]
  if {[get_property $pin is_clock]} {
    lappend clocks $name
  }
}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    lappend problems "port $name is not in the model"
  } elseif {$direction ne "supply" && [dict get $pins $name] ne $direction} {
    lappend problems "pin $name is [dict get $pins $name] in the model, $direction in the block"
  }
}
if {[dict size $pins] != [dict size $ports]} {
  lappend problems "[dict size $pins] pins in the model for [dict size $ports] ports"
}
foreach clock [lsort -unique [dict values $probes]] {
  if {$clock ni $clocks} {
    lappend problems "$clock is no clock pin of the model"
  }
}

# A wrapper gives the model's pins to a top level of the same port names.
set widths {}
set order {}
dict for {name direction} $pins {
  set base $name
  set bit 0
  regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
  if {![dict exists $widths $base]} {
    lappend order $base
    dict set widths $base [list $direction -1 [regexp {\[} $name]]
  }
  lassign [dict get $widths $base] direction high bus
  dict set widths $base [list $direction [expr {max($high, $bit)}] $bus]
}
set wrapper $out/urm_model_$corner.v
set handle [open $wrapper w]
puts $handle "module urm_readback ([join $order {, }]);"
set connections {}
foreach base $order {
  lassign [dict get $widths $base] direction high bus
  set range [expr {$bus ? "\[$high:0\] " : ""}]
  puts $handle "  $direction $range$base;"
  lappend connections ".$base\($base\)"
}
puts $handle "  urm model ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design urm_readback

# model figures against the flat block's
read_probe_constraints $handoff/urm_func.sdc $out/probe_model_$corner.sdc
set flat {}
set with_ocv {}
set handle [open $out/block.txt]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line block_corner port figure value derated
  if {$block_corner eq $corner} {
    dict set flat [list $port $figure] $value
    dict set with_ocv [list $port $figure] $derated
  }
}
close $handle
if {![dict size $flat]} {
  error "$out/block.txt has no figures at $corner"
}

puts "model $model against the flat block at $corner (ns)"
puts [format "%-20s %-16s %9s %9s %9s %9s  %9s" port figure block model difference allowed "with OCV"]
foreach figure [probe_figures $corner] {
  lassign $figure port kind value
  if {![dict exists $flat [list $port $kind]]} {
    lappend problems "no flat figure for $kind of $port"
    continue
  }
  set reference [dict get $flat [list $port $kind]]
  set difference [expr {$value - $reference}]
  set allowed [expr {max($tolerance_ns, $tolerance_share * abs($reference))}]
  set verdict [expr {abs($difference) <= $allowed ? "" : "FAIL"}]
  puts [format "%-20s %-16s %9.3f %9.3f %+9.3f %9.3f  %9.3f %s" $port $kind $reference $value $difference \
    $allowed [dict get $with_ocv [list $port $kind]] $verdict]
  if {$verdict ne ""} {
    lappend problems "$kind of $port is [format %.3f $value] ns in the model, [format %.3f $reference] ns in the block"
  }
}

foreach problem $problems {
  puts "FAIL: $problem"
}
if {[llength $problems]} {
  puts "READBACK FAIL at $corner"
  exit 1
}
puts "READBACK PASS at $corner"
