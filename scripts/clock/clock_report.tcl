# Clock arrival, skew schedule and hold buffers of urm at one corner

# The specification's limits. Each can be tightened for a run through the
# environment variable beside it (LIMIT_SKEW_NS=0.1), never loosened.
set limits {
  insertion LIMIT_INSERTION_NS 3.5
  skew LIMIT_SKEW_NS 0.6
  schedule LIMIT_SCHEDULE_NS 0.25
  cfg_offset LIMIT_CFG_OFFSET_NS 0.2
  hold_share LIMIT_HOLD_PCT 8.0
}
foreach {name variable value} $limits {
  set limit($name) $value
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    if {![string is double -strict $::env($variable)] || $::env($variable) > $value} {
      error "$variable=$::env($variable) must be a number no larger than $value"
    }
    set limit($name) $::env($variable)
  }
}

# Context SRAM clock pins, scheduled ahead of the clk_core mean. Their
# branch leaves the tree at the trunk's end through a bank root, beside the
# top level, and the plan is what the three levels below it and level A
# take less the bank inverter and the SRAM buffer, at each corner.
set scheduled_pattern {^u_context_ram\.g_bank\[[0-3]\]\.u_sram/clk[01]$}
set scheduled_count 8
array set schedule_offset {slow -0.6 fast -0.25}

# inputs
foreach variable {DATABASE CORNER OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
}
set session_corner $::env(CORNER)
if {$session_corner ni {slow fast}} {
  error "CORNER must be slow or fast, not $session_corner"
}
set out $::env(OUT)
file mkdir $out
set csv_path $out/clock_$session_corner.csv
set summary_path $out/clock_$session_corner.txt
file delete -force $csv_path $summary_path

# Reasons for a check that can't run go to the summary as well, so that a
# stale passing summary never outlives a failed run.
proc give_up {reason} {
  global summary_path
  set handle [open $summary_path w]
  puts $handle "CLOCK FAIL: $reason"
  close $handle
  puts "CLOCK FAIL: $reason"
  exit 1
}

set database $::env(DATABASE)
if {![file isfile $database]} {
  give_up "database $database is missing"
}
set spef ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef $::env(SPEF)
  if {![file isfile $spef]} {
    give_up "parasitics $spef are missing"
  }
}

# session
set_thread_count 2
if {![info exists ::env(BUILD)]} {
  set ::env(BUILD) build/urm
}
source flow/kit.tcl

# One corner only, because OpenSTA mixes the latencies of several corners
# in the clock arrivals.
define_corners $session_corner
read_liberty $liberty($session_corner)
foreach file $sram_liberty {
  if {![file isfile $file]} {
    give_up "SRAM Liberty $file is missing"
  }
  read_liberty $file
}
read_db $database
set block [ord::get_db_block]

# parasitics
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  source scripts/clock/estimate.tcl
}

# constraints, with the clocks propagated
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc constraints/func.sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
  give_up "constraints/func.sdc: $message"
}
set misses [regexp -all -inline -line {^.*(not found|no valid objects).*$} $log]
if {[llength $misses]} {
  give_up "constraints/func.sdc: [llength $misses] constraint objects match nothing"
}
sta::find_timing

# Latest rising arrival at a clock pin for each clock that reaches it, in
# ns after the clock's edge at its port. OpenSTA names the clock and its
# edge only in the text of a path's tag, so the tag is parsed. Tags that
# don't match (data, ideal clocks) give no arrival, and such a sink fails.
proc rising_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set arrival [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
    if {![dict exists $found $clock] || $arrival > [dict get $found $clock]} {
      dict set found $clock $arrival
    }
  }
  $paths finish
  return $found
}

# arrival at every sink
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set sinks {}
foreach pin [all_registers -clock_pins] {
  set name [string map {\\ {}} [get_full_name $pin]]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {$cell in $sram_masters ? "sram" : "register"}]
  set scheduled [regexp $scheduled_pattern $name]
  set arrivals [rising_arrivals $pin]
  if {[dict size $arrivals] == 0} {
    give_up "no clock arrival at $name"
  }
  if {[dict size $arrivals] > 1} {
    give_up "$name is reached by [join [dict keys $arrivals] { and }]"
  }
  lassign $arrivals clock arrival
  lappend sinks [list $clock $name $arrival $kind $scheduled]
}

# statistics per clock
set scheduled_sinks {}
foreach clock $clocks {
  set all {}
  set outside {}
  set reference {}
  set srams 0
  foreach sink $sinks {
    lassign $sink sink_clock name arrival kind scheduled
    if {$sink_clock ne $clock} {
      continue
    }
    lappend all [list $arrival $name]
    if {$kind eq "sram"} {
      incr srams
    }
    if {$scheduled} {
      lappend scheduled_sinks $sink
      continue
    }
    lappend outside $arrival
    if {$kind eq "register"} {
      lappend reference $arrival
    }
  }
  if {![llength $all] || ![llength $reference]} {
    give_up "$clock reaches no register"
  }
  set all [lsort -real -index 0 $all]
  set outside [lsort -real $outside]
  set stats($clock) [dict create \
    sinks [llength $all] srams $srams \
    min [lindex $all 0 0] max [lindex $all end 0] latest [lindex $all end 1] \
    mean [expr {[tcl::mathop::+ {*}$reference] / [llength $reference]}] \
    skew [expr {[lindex $outside end] - [lindex $outside 0]}]]
}
foreach clock {clk_core clk_cfg clk_up} {
  if {![info exists stats($clock)]} {
    give_up "clock $clock is not defined"
  }
}
if {[llength $scheduled_sinks] != $scheduled_count} {
  give_up "[llength $scheduled_sinks] scheduled clock pins found, $scheduled_count expected"
}
foreach sink $scheduled_sinks {
  lassign $sink clock name
  if {$clock ne "clk_core"} {
    give_up "scheduled pin $name is on $clock"
  }
}
set core_mean [dict get $stats(clk_core) mean]
set planned_arrival [expr {$core_mean + $schedule_offset($session_corner)}]

# hold buffers and delay cells
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set delay_count 0
set delay_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Decap cells are class CORE in the kit's LEF, so they go by name.
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [string match sky130_fd_sc_hd__decap_* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  } elseif {[regexp {^sky130_fd_sc_hd__(dlygate|clkdlybuf)} [$master getName]]} {
    incr delay_count
    set delay_area [expr {$delay_area + $area}]
  }
}
if {$cell_area <= 0} {
  give_up "the database holds no standard cells"
}
set buffer_share [expr {100.0 * ($hold_area + $delay_area) / $cell_area}]

# per sink table
set handle [open $csv_path w]
puts $handle "clock,pin,arrival_ns,planned_ns,scheduled"
foreach sink [lsort -index 1 $sinks] {
  lassign $sink clock name arrival kind scheduled
  set planned [expr {$scheduled ? [format %.4f $planned_arrival] : ""}]
  puts $handle [format "%s,%s,%.4f,%s,%s" $clock $name $arrival $planned [expr {$scheduled ? "yes" : "no"}]]
}
close $handle

# verdicts
set verdicts {}
set passed 1
proc judge {good text} {
  global verdicts passed
  lappend verdicts "[expr {$good ? "PASS" : "FAIL"}]  $text"
  if {!$good} {
    set passed 0
  }
}

foreach clock {clk_core clk_up} {
  set latest [dict get $stats($clock) max]
  judge [expr {$latest <= $limit(insertion)}] [format "insertion %s %.3f ns at %s, limit %.3f ns" \
    $clock $latest [dict get $stats($clock) latest] $limit(insertion)]
}
foreach clock $clocks {
  set skew [dict get $stats($clock) skew]
  judge [expr {$skew <= $limit(skew)}] [format "skew %s %.3f ns outside the schedule, limit %.3f ns" \
    $clock $skew $limit(skew)]
}
set worst_error 0.0
set worst_pin ""
foreach sink $scheduled_sinks {
  lassign $sink clock name arrival
  set miss [expr {$arrival - $planned_arrival}]
  if {$worst_pin eq "" || abs($miss) > abs($worst_error)} {
    set worst_error $miss
    set worst_pin $name
  }
}
judge [expr {abs($worst_error) <= $limit(schedule)}] [format "schedule error %+.3f ns at %s, limit %.3f ns" \
  $worst_error $worst_pin $limit(schedule)]
set cfg_offset [expr {[dict get $stats(clk_cfg) mean] - $core_mean}]
judge [expr {abs($cfg_offset) <= $limit(cfg_offset)}] [format "clk_cfg mean %+.3f ns from the clk_core mean, limit %.3f ns" \
  $cfg_offset $limit(cfg_offset)]
judge [expr {$buffer_share < $limit(hold_share)}] [format "hold buffers %.2f %% of the standard cell area, limit %.1f %%" \
  $buffer_share $limit(hold_share)]

# summary
set handle [open $summary_path w]
puts $handle "Clock arrival at the $session_corner corner, func mode, rising edge, latest path"
puts $handle ""
puts $handle "database    $database"
puts $handle "liberty     [file tail $liberty($session_corner)], SRAMs typical"
puts $handle "parasitics  $parasitics"
puts $handle ""
puts $handle "clock arrival (ns)"
puts $handle [format "%-10s %6s %6s %8s %8s %8s %8s" clock sinks srams min mean max skew]
foreach clock $clocks {
  set row [list $clock]
  foreach key {sinks srams min mean max skew} {
    lappend row [dict get $stats($clock) $key]
  }
  puts $handle [format "%-10s %6d %6d %8.3f %8.3f %8.3f %8.3f" {*}$row]
}
puts $handle ""
puts $handle "The arrival counts from the clock's edge at its port and includes the"
puts $handle "port's driving cell. Min and max cover every sink. The mean is taken over"
puts $handle "the register sinks outside the schedule, and the skew over every sink"
puts $handle "outside the schedule."
puts $handle ""
puts $handle [format "schedule (ns), planned %+.1f ns from the clk_core mean of %.3f ns" $schedule_offset($session_corner) $core_mean]
puts $handle [format "%-40s %9s %9s %9s" pin achieved planned error]
foreach sink [lsort -index 1 $scheduled_sinks] {
  lassign $sink clock name arrival
  puts $handle [format "%-40s %9.3f %9.3f %+9.3f" $name $arrival $planned_arrival [expr {$arrival - $planned_arrival}]]
}
puts $handle ""
puts $handle [format "clk_cfg mean minus clk_core mean (ns)  %+.3f" $cfg_offset]
puts $handle ""
puts $handle "hold buffers"
puts $handle [format "%-44s %6s %12s" cells count "area (um2)"]
puts $handle [format "%-44s %6d %12.1f" "named hold<N> by repair_timing -hold" $hold_count $hold_area]
puts $handle [format "%-44s %6d %12.1f" "other dlygate* and clkdlybuf* cells" $delay_count $delay_area]
puts $handle [format "%-44s %6d %12.1f" "together" [expr {$hold_count + $delay_count}] [expr {$hold_area + $delay_area}]]
puts $handle [format "%-44s %6s %12.1f" "standard cells, taps, fill and decap aside" "" $cell_area]
puts $handle [format "%-44s %6s %12.2f" "share (%)" "" $buffer_share]
puts $handle ""
puts $handle [join $verdicts "\n"]
puts $handle [expr {$passed ? "CLOCK PASS" : "CLOCK FAIL"}]
close $handle

set handle [open $summary_path]
puts [read $handle]
close $handle
if {!$passed} {
  exit 1
}
