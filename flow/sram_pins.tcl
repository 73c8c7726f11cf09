# Drivers at the SRAM pins, sourced by the tree repair before it legalises

# Route-13 ended with 134 pins over the 0.75 ns slew limit at ss extracted,
# led by context SRAM data inputs (0.988 ns on a buf_4 whose routed wire ran
# about 700 um round the macro's corner to reach a pin 207 um away).
# The placement estimate sees neither that detour nor the halo, so every
# SRAM input whose driver stands away from its pin gets a buffer of its own
# at the pin, and the long wire ends on a cell input that the later slew
# repairs can see and mend.
set block [ord::get_db_block]
set halo $::env(MACRO_HALO)

# A driver within this distance of the pin, past the halo, is at the pin.
set near [expr {$halo + 15.0}]

# Outputs are held to their own Liberty load limit (pF in the views). A load over 60% of it
# at the placement estimate gets a buffer at the pin: on route-13's tree
# database the global routes took one such load from 24.0 to 52.6 fF, and
# every load over 80% of the limit there had been over 60% here.
set sram_load_limit {}
foreach file $sram_liberty {
  set view [open $file]
  regexp {max_capacitance\s*:\s*([0-9.]+)} [read $view] -> limit
  close $view
  lappend sram_load_limit $limit
}
set sram_load_limit [expr {[tcl::mathfunc::min {*}$sram_load_limit] * 1e-12}]
set far_load [expr {0.6 * $sram_load_limit}]

set input_cell sky130_fd_sc_hd__buf_2

proc microns_of {value} {
  return [expr {$value / 1000.0}]
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [microns_of $x] [microns_of $y]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# A point just past the halo, straight out from the macro edge that holds the pin.
proc outside_pin {inst iterm} {
  global halo
  lassign [pin_place $iterm] x y
  set box [$inst getBBox]
  set left [microns_of [$box xMin]]
  set right [microns_of [$box xMax]]
  set bottom [microns_of [$box yMin]]
  set top [microns_of [$box yMax]]
  set out [expr {$halo + 2.0}]
  set gaps [list [expr {$x - $left}] [expr {$right - $x}] [expr {$y - $bottom}] [expr {$top - $y}]]
  switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set x [expr {$left - $out}] }
    1 { set x [expr {$right + $out}] }
    2 { set y [expr {$bottom - $out}] }
    3 { set y [expr {$top + $out}] }
  }
  return [list $x $y]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}

# SRAM inputs
# Clock pins stay with the tree, and tied pins carry no transition.
set inputs 0
set kept 0
foreach inst $srams {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[get_property [sta_pin $iterm] is_clock]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq $::tie_cell} {
      continue
    }
    set here [pin_place $iterm]
    if {[$net getITermCount] == 2 && [distance [pin_place $driver] $here] <= $near} {
      incr kept
      continue
    }
    insert_buffer -buffer_cell $input_cell -load_pins [sta_pin $iterm] -location [outside_pin $inst $iterm] \
      -buffer_name sram_input_$inputs -net_name sram_input_${inputs}_net
    incr inputs
  }
}
puts "SRAM inputs: $inputs buffers at the pins, $kept drivers already there"

# SRAM outputs
# Where the load is one buffer already, that buffer is moved to the pin, so
# the read path gains no stage. The output buffers are at least buf_8,
# because they are kept from the later setup repair as well.
estimate_parasitics -placement
set output_cells {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
set output_buffers {}
set moved 0
foreach inst $srams {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set sta_net [get_nets -of_objects [sta_pin $iterm]]
    if {[$sta_net capacitance [sta::cmd_scene] max] <= $far_load} {
      continue
    }
    lassign [outside_pin $inst $iterm] x y
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    set first [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [get_property [get_cells [$first getName]] is_buffer]} {
      $first setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
      set buffer $first
      incr moved
    } else {
      set name sram_output_[llength $output_buffers]
      insert_buffer -buffer_cell [lindex $output_cells 0] -net $sta_net -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      set buffer [$block findInst $name]
    }
    if {[[$buffer getMaster] getName] ni $output_cells} {
      $buffer swapMaster [[ord::get_db] findMaster [lindex $output_cells 0]]
    }
    lappend output_buffers [$buffer getName]
  }
}
puts "SRAM outputs: [llength $output_buffers] buffers at the pins, $moved of them moved there"

# Slew repair sizes the new buffers and the drivers of the wires into them.
# The pin buffers are then kept out of the later timing repairs, whose
# buffer removal would hand the long wires back to the SRAM pins. Their
# supplies are connected first, because global_connect skips dont_touch
# cells (ODB-0383).
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
global_connect
set_dont_touch [get_cells sram_input_*]
set_dont_touch [get_cells $output_buffers]
