# Clock arrivals and the shift-mode balance of the three domains, shared by
# the clock tree stage and the global route stage

# Arrivals of the rising clock edge with the trees propagated, at either
# transition of the pin, since an inverter's output falls on it.
proc clock_arrivals {pins corner} {
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ $corner \\S+ (\\S+) \\^ \\(clock prop" [$path tag] -> clock]} {
          dict lappend found $clock [expr {[$path arrival] * 1e9}]
        }
      }
      $paths finish
    }
  }
  return $found
}

# The register clock pins of each functional clock, read before scan_clk
# exists.
proc register_pins_by_clock {corner} {
  set found [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set clocks [dict keys [clock_arrivals [list $pin] $corner]]
    if {[llength $clocks] == 1} {
      dict lappend found [lindex $clocks 0] $pin
    }
  }
  return $found
}

proc pins_mean {pins corner} {
  set values [join [dict values [clock_arrivals $pins $corner]]]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Shift mode. scan_clk comes in under the clk_core port and reaches clk_up's
# mux at the east edge over a far longer wire, and on route-10 the clk_up
# registers stood late enough in shift to fail removal from rst_up_n
# (-1.119 ns) and hold into the FIFO's pointer synchroniser (-0.468 ns) at
# the slow corner. Every mux that passes scan_clk to an earlier domain gets
# clock delay cells in front of its scan input, until each domain's register
# mean in shift stands within 0.15 ns of the latest one at the slow corner.
# The functional clocks never pass these cells.
#
# Each step takes the largest cell whose delay fits the gap, by the delays
# that route-11's tree measured at ss: thresholds on the gap alone
# overshot by 0.2 to 0.4 ns a step and swung between the domains.
#
# estimate, begin and legalise are commands of the calling stage: the
# parasitics it judges by, what goes before a change (an incremental global
# route), and the legalisation of the new cells. prefix names the
# cells, so that a later stage's cells do not take an earlier one's names.
# scan_clk and test_mode stay set in the session afterwards.
set scan_delay_cells {clkdlybuf4s50_1 0.9 clkdlybuf4s25_1 0.6 clkdlybuf4s15_1 0.4 clkbuf_1 0.15}
proc balance_shift {prefix estimate begin legalise} {
  global scan_delay_cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  eval $estimate
  sta::worst_slack_cmd max
  set domain_pins [register_pins_by_clock slow]
  create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_clk]
  set_case_analysis 1 [get_ports test_mode]
  set domain_clocks {core clk_core cfg clk_cfg up clk_up}
  set added 0
  for {set index 0} {$index < 8} {incr index} {
    if {$index} {
      eval $estimate
    }
    sta::worst_slack_cmd max
    set means [dict create]
    foreach {domain clock} $domain_clocks {
      dict set means $domain [pins_mean [dict get $domain_pins $clock] slow]
    }
    puts [format "shift: clk_core registers %.3f ns, clk_cfg %.3f ns, clk_up %.3f ns" \
      [dict get $means core] [dict get $means cfg] [dict get $means up]]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set steps {}
    dict for {domain mean} $means {
      set gap [expr {$latest - $mean}]
      foreach {candidate delay} $scan_delay_cells {
        if {$delay <= $gap} {
          lappend steps $domain $candidate
          break
        }
      }
    }
    if {![llength $steps]} {
      break
    }
    eval $begin
    foreach {domain cell} $steps {
      set mux [$block findInst u_clock_mux_$domain.u_mux]
      set scan_pin [$mux findITerm A1]
      set scan_net [$scan_pin getNet]
      set name ${prefix}_${domain}_$index
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$cell] $name]
      lassign [$mux getLocation] mux_x mux_y
      $inst setLocation [expr {$mux_x - 4 * ($index + 1) * $dbu}] $mux_y
      $inst setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      $scan_pin disconnect
      $scan_pin connect $output
      [$inst findITerm A] connect $scan_net
      [$inst findITerm X] connect $output
      puts "shift: $name is $cell"
      incr added
    }
    eval $legalise
  }
  return $added
}
