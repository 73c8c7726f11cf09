# Port figures for the hand-off read-back, shared by the flat block and the model

# Ports probed on each interface, with the clock that times them
set probes {
  s0_axis_tdata[0]  clk_core
  s2_axis_tvalid    clk_core
  s3_axis_tuser[10] clk_core
  s1_axis_tready    clk_core
  m_axis_tready     clk_up
  m_axis_tdata[0]   clk_up
  m_axis_tvalid     clk_up
  m_axis_tuser[12]  clk_up
  s_axil_wdata[7]   clk_cfg
  s_axil_awvalid    clk_cfg
  s_axil_rdata[3]   clk_cfg
  s_axil_awready    clk_cfg
}

# Writes the commands of an SDC file whose name is in keep to another file.
proc sdc_subset {source keep target} {
  set handle [open $source]
  set text [read $handle]
  close $handle
  regsub -all {\\\n\s*} $text { } text
  set kept {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)} $line -> command] && $command in $keep} {
      lappend kept $line
    }
  }
  set handle [open $target w]
  puts $handle [join $kept \n]
  close $handle
  return [llength $kept]
}

# The clocks, modes and loads of a hand-off SDC, without port delays,
# uncertainty, exceptions or derates, so that each figure is the model's own
# arc: a setup or hold time at an input, or a delay to an output, counted
# from the clock's edge at its port.
proc read_probe_constraints {sdc scratch} {
  set count [sdc_subset $sdc {create_clock set_propagated_clock set_case_analysis set_load} $scratch]
  if {$count == 0} {
    error "$sdc holds no clock"
  }
  read_sdc $scratch
  foreach {port clock} $::probes {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
}

# {port figure value} for every probe at one corner, in ns
proc probe_figures {corner} {
  set figures {}
  foreach {port clock} $::probes {
    set direction [get_property [get_ports $port] direction]
    if {$direction eq "input"} {
      foreach {figure side} {setup max hold min} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $side -corner $corner -group_path_count 1]
        if {[llength $ends] != 1} {
          error "no $side path from $port at $corner"
        }
        set end [lindex $ends 0]
        set clock_delay [$end target_clk_delay]
        set check [$end margin]
        set arrival [$end data_arrival_time]
        if {$figure eq "setup"} {
          set value [expr {$arrival - $clock_delay + $check}]
        } else {
          set value [expr {$clock_delay + $check - $arrival}]
        }
        lappend figures [list $port $figure [sta::time_sta_ui $value]]
      }
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay max -corner $corner -group_path_count 1]
      if {[llength $ends] != 1} {
        error "no path to $port at $corner"
      }
      set end [lindex $ends 0]
      set value [$end data_arrival_time]
      lappend figures [list $port clock_to_output [sta::time_sta_ui $value]]
    }
  }
  return $figures
}
