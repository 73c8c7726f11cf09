# Clock trees: muxes at the ports, a planned H-tree over the logic, SRAM branches
source flow/setup.tcl
load_design $build/3_4_stitch.odb
global_connect
read_flow_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inverter_cell sky130_fd_sc_hd__clkinv_16

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc place_at {inst x y} {
  global dbu
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# One tree cell, buffer or inverter, driving a new net from input_net. The
# net takes the cell's name with _net, since a netlist may not give a wire
# and an instance one name.
proc add_buffer {name master x y input_net} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  place_at $inst $x $y
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    } elseif {[$iterm isInputSignal]} {
      $iterm connect $input_net
    }
  }
  return $output
}

# Moves pins onto another net.
proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Muxes. clk_core and clk_cfg sit under their ports at the north edge, over
# the centre of the logic region, so that both trees start from one point.
# clk_up's mux sits at its own port on the east edge, next to the FIFO's
# read side, and scan_clk reaches it there in shift mode. A mux2_2 took
# 1 ns at the slow corner to drive a root.
set core [$block getCoreArea]
set port_x [microns [[[$block findBTerm clk_core] getBBox] xMin]]
set mux_y [expr {[microns [$core yMax]] - 20}]
set up_box [[$block findBTerm clk_up] getBBox]
set mux_places [dict create \
  core [list $port_x $mux_y] \
  cfg [list [expr {$port_x + 8}] $mux_y] \
  up [list [expr {[microns [$core xMax]] - 20}] [microns [$up_box yMin]]]]
dict for {domain place} $mux_places {
  set mux [$block findInst u_clock_mux_$domain.u_mux]
  $mux swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
  place_at $mux {*}$place
}

# The trunk from each mux ends at the centre of its domain's sinks. An
# H-tree of clkinv_16 in four inverter levels, which keep the polarity,
# shares it out to the gates and leaf buffers (level A). Each level cuts its
# pins at the median of their longer side, so that every cell of a level
# drives the same number of pins: four quadrant cells together at the
# centre, each driving two pair cells, each pair cell four sub-quadrant
# cells and each of those four taps. For clk_core that gives 128 taps of
# about 17 level-A pins. Every cell below the quadrant level stands at the
# centre of the pins that it serves. The loads stay near 0.15 to 0.35 pF a
# stage, 0.3 to 0.9 ns at the slow corner, and the specification gives the
# budget against the 3.5 ns cap.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set levels {{quadrant 2} {pair 1} {sub 2} {tap 2}}

# Level-A pins of one domain, with their places: every load of its mux
# output but the SRAMs.
proc level_a_pins {domain} {
  global block
  set pins {}
  foreach iterm [[[[$block findInst u_clock_mux_$domain.u_mux] findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lassign [centre_of [$iterm getInst]] x y
      lappend pins [list $x $y $iterm]
    }
  }
  return $pins
}

# Cuts items at the median of their longer side.
proc median_split {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc centre_of_items {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# One level of a domain's tree under parent_net, then the levels below.
# Returns the nets of the cells built, keyed by level.
proc build_level {items levels parent_net prefix} {
  global inverter_cell
  if {![llength $levels]} {
    move_pins [lmap item $items {lindex $item 2}] $parent_net
    return {}
  }
  lassign [lindex $levels 0] level splits
  set groups [list $items]
  for {set cut 0} {$cut < $splits} {incr cut} {
    set next {}
    foreach group $groups {
      if {[llength $group] > 1} {
        lappend next {*}[median_split $group]
      } elseif {[llength $group]} {
        lappend next $group
      }
    }
    set groups $next
  }
  set built {}
  set index 0
  foreach group $groups {
    lassign [centre_of_items $group] x y
    if {$level eq "quadrant"} {
      lassign [centre_of_items $items] x y
    }
    set name ${prefix}_${level}_$index
    set net [add_buffer $name $inverter_cell $x $y $parent_net]
    dict lappend built $level [list $x $y $net]
    dict for {below entries} [build_level $group [lrange $levels 1 end] $net $name] {
      dict lappend built $below {*}$entries
    }
    incr index
  }
  return $built
}

foreach domain {core cfg up} {
  set root [[[$block findInst u_clock_mux_$domain.u_mux] findITerm X] getNet]
  set pins [level_a_pins $domain]
  set tree_nets($domain) [build_level $pins $levels $root clock_$domain]
  puts "$domain: [llength $pins] level-A pins on [llength [dict get $tree_nets($domain) tap]] taps"
}

# The net of one level of the clk_core tree nearest to a point.
proc nearest_net {level x y} {
  global tree_nets
  set best {}
  set best_distance 1e12
  foreach entry [dict get $tree_nets(core) $level] {
    lassign $entry net_x net_y net
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# SRAM branches. Each SRAM clock pin gets a clkbuf_8 of its own, 10 um out
# from the pin in the channel, so that its wire stays short although clk0
# and clk1 lie at opposite corners of the macro. The branch leaves the
# clk_core tree at the depth that gives its planned arrival. The context
# SRAMs take the nearest pair net, two inverters short of the taps, since
# their read is a half-cycle path. The page SRAMs take the nearest tap net
# and so stand with level A.
foreach {prefix level} {u_context_ram pair u_page_ram tap} {
  set index 0
  foreach inst $srams {
    if {![string match ${prefix}* [$inst getName]]} {
      continue
    }
    set macro_box [$inst getBBox]
    foreach pin {clk0 clk1} {
      set iterm [$inst findITerm $pin]
      set pin_box [$iterm getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set x [microns $pin_x]
      set y [microns $pin_y]
      set out 10
      if {$pin_y <= [$macro_box yMin] + 2000} {
        set y [expr {$y - $out}]
      } elseif {$pin_y >= [$macro_box yMax] - 2000} {
        set y [expr {$y + $out}]
      } elseif {$pin_x <= [$macro_box xMin] + 2000} {
        set x [expr {$x - $out}]
      } else {
        set x [expr {$x + $out}]
      }
      set net [nearest_net $level $x $y]
      set sram_net [add_buffer ${prefix}_clock_${pin}_$index sky130_fd_sc_hd__clkbuf_8 $x $y $net]
      move_pins [list $iterm] $sram_net
    }
    incr index
  }
}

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

proc summary {values} {
  set sorted [lsort -real $values]
  return [format "min %.3f mean %.3f max %.3f" [lindex $sorted 0] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# Mean arrival at the outputs of one level's cells of a domain's tree.
proc level_mean {domain level corner} {
  set clock [expr {$domain eq "core" ? "clk_core" : $domain eq "cfg" ? "clk_cfg" : "clk_up"}]
  set values {}
  foreach cell [get_cells clock_${domain}_*] {
    if {![regexp "_${level}_\\d+$" [get_full_name $cell]]} {
      continue
    }
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    set found [dict values [clock_arrivals [list $pin] $corner]]
    if {[llength $found]} {
      lappend values [tcl::mathfunc::max {*}[join $found]]
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# clk_cfg must reach its registers at the clk_core mean. Its tree has the
# same levels but far lighter loads, so each level's inverters are sized
# down, from the top, until that level arrives with clk_core's at the slow
# corner. Smaller inverters slow every corner alike, where added stages
# would not.
set sizes {16 8 4 2 1}
foreach level {quadrant pair sub tap} {
  for {set step 0} {$step < [llength $sizes]} {incr step} {
    sta::worst_slack_cmd max
    set core_mean [level_mean core $level slow]
    set cfg_mean [level_mean cfg $level slow]
    puts [format "%s: clk_cfg %.3f ns, clk_core %.3f ns" $level $cfg_mean $core_mean]
    if {$cfg_mean >= $core_mean - 0.05} {
      break
    }
    set changed 0
    foreach cell [get_cells clock_cfg_*] {
      set name [get_full_name $cell]
      if {![regexp "_${level}_\\d+$" $name]} {
        continue
      }
      set inst [$block findInst $name]
      regexp {clkinv_(\d+)$} [[$inst getMaster] getName] -> size
      set position [lsearch $sizes $size]
      if {$position < [llength $sizes] - 1} {
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_[lindex $sizes [expr {$position + 1}]]]
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach corner {slow fast} {
  dict for {clock values} [clock_arrivals [sta::all_registers -clock_pins] $corner] {
    puts "$corner $clock registers: [summary $values]"
  }
  foreach column {context page} {
    set pins [get_pins -of_objects [get_cells u_${column}_ram.*] -filter "name =~ clk*"]
    puts "$corner $column SRAM clocks: [summary [dict get [clock_arrivals $pins $corner] clk_core]]"
  }
}

global_connect
check_supply_pins
write_db $build/4_1_clock.odb
