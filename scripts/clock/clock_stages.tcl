# Stage-by-stage clock arrival of the earliest, mean and latest sinks at one corner

foreach variable {DATABASE CORNER} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
}
set session_corner $::env(CORNER)
if {![info exists ::env(BUILD)]} {
  set ::env(BUILD) build/urm
}
source flow/kit.tcl
set_thread_count 2

# One corner only, since OpenSTA mixes the latencies of several corners.
define_corners $session_corner
read_liberty $liberty($session_corner)
foreach file $sram_liberty {
  read_liberty $file
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted, $::env(SPEF)"
} else {
  source scripts/clock/estimate.tcl
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
sta::find_timing

# Latest arrival of one transition at a pin for the rising edge of a clock.
proc arrival {pin transition clock} {
  set best ""
  set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> found] && $found eq $clock} {
      set value [expr {[$path arrival] * 1e9}]
      if {$best eq "" || $value > $best} {
        set best $value
      }
    }
  }
  $paths finish
  return $best
}

proc opposite {transition} {
  return [expr {$transition eq "rise" ? "fall" : "rise"}]
}

proc inverting {cell} {
  return [string match *inv* [get_property $cell ref_name]]
}

# The pins' box of a net (half perimeter, um).
proc box_size {sta_net} {
  global dbu
  set net [sta::sta_to_db_net $sta_net]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Pin and wire load of a net in fF.
proc net_load {net} {
  sta::redirect_string_begin
  report_net -digits 5 [get_full_name $net]
  set text [sta::redirect_string_end]
  set loads {}
  foreach kind {Pin Wire} {
    # a range gives the rising and falling values, of which the larger is kept
    regexp "$kind capacitance: (\\S+)" $text -> value
    lappend loads [expr {1000.0 * [tcl::mathfunc::max {*}[split $value -]]}]
  }
  return $loads
}

# Stage names from the tree's own cell names.
proc stage_of {name master} {
  if {[regexp {u_clock_mux_\w+\.u_mux$} $name]} {
    return mux
  }
  if {[regexp {_bank_root_\d+$} $name]} {
    return "bank root"
  }
  foreach level {tap sub pair quadrant trunk bank delay} {
    if {[regexp "_${level}_\\d+$" $name]} {
      return $level
    }
  }
  if {[regexp {_clock_clk[01]_\d+$} $name]} {
    return "SRAM buffer"
  }
  if {[regexp {sdlclkp|clkbuf|dlclkp} $master]} {
    return "level A"
  }
  return "other ($name)"
}

# Walks back from a sink to the clock port, one row per driving cell.
proc stages {sink clock} {
  set rows {}
  set pin $sink
  set transition rise
  set sink_arrival [arrival $pin $transition $clock]
  while 1 {
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set input_arrival [arrival $pin $transition $clock]
    if {![llength $drivers]} {
      set port [get_ports -of_objects $net]
      lappend rows [list port [get_full_name $port] - 0.0 0.0 $input_arrival {*}[net_load $net] [box_size $net] [get_property $pin slew_max] [llength [get_pins -of_objects $net -filter "direction == input"]]]
      break
    }
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set master [string map {sky130_fd_sc_hd__ {}} [get_property $cell ref_name]]
    set out_arrival [arrival $driver $transition $clock]
    set in_transition [expr {[inverting $cell] ? [opposite $transition] : $transition}]
    set from ""
    set from_arrival ""
    foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
      set value [arrival $candidate $in_transition $clock]
      if {$value ne "" && ($from eq "" || $value > $from_arrival)} {
        set from $candidate
        set from_arrival $value
      }
    }
    if {$from eq ""} {
      error "no clock arrival at the inputs of $name"
    }
    set slew [get_property $pin slew_max]
    set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
    lappend rows [list [stage_of $name $master] $name $master $out_arrival \
      [expr {$out_arrival - $from_arrival}] [expr {$input_arrival - $out_arrival}] \
      {*}[net_load $net] [box_size $net] $slew $fanout]
    set pin $from
    set transition $in_transition
  }
  return [list $sink_arrival [lreverse $rows]]
}

# sinks by clock
set by_clock [dict create]
foreach pin [all_registers -clock_pins] {
  foreach clock {clk_core clk_cfg clk_up} {
    set value [arrival $pin rise $clock]
    if {$value ne ""} {
      dict lappend by_clock $clock [list $value $pin]
    }
  }
}

set chosen {}
foreach clock {clk_core clk_cfg clk_up} {
  set sorted [lsort -real -index 0 [dict get $by_clock $clock]]
  set values [lmap entry $sorted {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set middle [lindex $sorted 0]
  foreach entry $sorted {
    if {abs([lindex $entry 0] - $mean) < abs([lindex $middle 0] - $mean)} {
      set middle $entry
    }
  }
  set late [llength [lmap value $values {expr {$value > 3.5 ? 1 : [continue]}}]]
  puts [format "%s: %d sinks, %.3f to %.3f ns, mean %.3f ns, %d later than 3.5 ns" $clock [llength $values] \
    [lindex $values 0] [lindex $values end] $mean $late]
  lappend chosen [list $clock earliest [lindex $sorted 0 1]] [list $clock mean [lindex $middle 1]] [list $clock latest [lindex $sorted end 1]]
}
foreach pin [get_pins -of_objects [get_cells {u_context_ram.* u_page_ram.*}] -filter "name =~ clk*"] {
  lappend chosen [list clk_core SRAM $pin]
}

puts "parasitics: $parasitics"
foreach entry $chosen {
  lassign $entry clock kind pin
  lassign [stages $pin $clock] sink_arrival rows
  puts ""
  puts [format "%s %s sink %s at %.3f ns" $clock $kind [get_full_name $pin] $sink_arrival]
  puts [format "  %-12s %-16s %8s %7s %7s %8s %8s %8s %6s %4s  %s" stage cell out_ns cell_ns wire_ns pins_fF wire_fF box_um slew fo name]
  foreach row $rows {
    lassign $row stage name master out cell_delay wire_delay pins wire box slew fanout
    if {$stage eq "port"} {
      puts [format "  %-12s %-16s %8.3f %7s %7.3f %8.1f %8.1f %8.0f %6.3f %4d  %s" port - 0.0 - $wire_delay $pins $wire $box $slew $fanout $name]
      continue
    }
    puts [format "  %-12s %-16s %8.3f %7.3f %7.3f %8.1f %8.1f %8.0f %6.3f %4d  %s" $stage $master $out $cell_delay $wire_delay $pins $wire $box $slew $fanout $name]
  }
}
