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

# With the smaller level-A groups, 300 um keeps about 30 pins on a tap.
set max_tap_span 300.0
proc span_of {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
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
  # A tap whose pins still span more than max_tap_span is cut again: in
  # route-3 the taps' nets spanned 121 to 1,300 um, and the widest ones, in
  # the sparse region beside the page column, were the last to arrive.
  if {$level eq "tap"} {
    global max_tap_span
    set cut_again 1
    while {$cut_again} {
      set cut_again 0
      set next {}
      foreach group $groups {
        if {[llength $group] > 1 && [span_of $group] > $max_tap_span} {
          lappend next {*}[median_split $group]
          set cut_again 1
        } else {
          lappend next $group
        }
      }
      set groups $next
    }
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

# The trunk from a mux to the centre of its domain's sinks: clkbuf_16 at
# most trunk_step apart along an L, the first one beside the mux, so that the
# mux drives a short wire. In route-3 the mux drove the whole millimetre to
# the quadrant cells itself, with a slew of 0.76 ns (clk_core) and 1.04 ns
# (clk_up) and the quadrant level 1.5 ns after the port. A buffer every
# 300 um made the quadrant level 0.3 ns later still (a trial on route-3's
# placement), so a buffer drives up to 900 um. clk_up's trunk runs
# west along its port's channel first, since the page column lies between
# its port and the logic; the others run south from the north edge first.
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set trunk_step 900.0
proc build_trunk {domain root x0 y0 x1 y1 horizontal_first} {
  global trunk_cell trunk_step
  if {$horizontal_first} {
    set corners [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
  } else {
    set corners [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]
  }
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $trunk_step)))}]
  set net $root
  for {set index 0} {$index < $count} {incr index} {
    # distance along the L of this buffer: 10 um from the mux, then even steps
    set along [expr {$index == 0 ? 10.0 : $index * $length / $count}]
    lassign [lindex $corners 0] ax ay
    lassign [lindex $corners 1] bx by
    set first [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$along <= $first} {
      set fraction [expr {$first > 0 ? $along / $first : 0}]
      set x [expr {$ax + ($bx - $ax) * $fraction}]
      set y [expr {$ay + ($by - $ay) * $fraction}]
    } else {
      lassign [lindex $corners 2] cx cy
      set second [expr {abs($cx - $bx) + abs($cy - $by)}]
      set fraction [expr {($along - $first) / $second}]
      set x [expr {$bx + ($cx - $bx) * $fraction}]
      set y [expr {$by + ($cy - $by) * $fraction}]
    }
    set net [add_buffer clock_${domain}_trunk_$index $trunk_cell $x $y $net]
  }
  puts [format "%s: trunk of %d buffers over %.0f um" $domain $count $length]
  return $net
}

foreach domain {core cfg up} {
  set root [[[$block findInst u_clock_mux_$domain.u_mux] findITerm X] getNet]
  set pins [level_a_pins $domain]
  lassign [dict get $mux_places $domain] mux_x mux_y
  lassign [centre_of_items $pins] centre_x centre_y
  set root [build_trunk $domain $root $mux_x $mux_y $centre_x $centre_y [expr {$domain eq "up"}]]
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

source flow/clock_measure.tcl

proc register_mean {clock corner} {
  set values [dict get [clock_arrivals [sta::all_registers -clock_pins] $corner] $clock]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc summary {values} {
  set sorted [lsort -real $values]
  return [format "min %.3f mean %.3f max %.3f" [lindex $sorted 0] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}

set_padding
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
# would not. A step that takes the slew at the level's loads over
# max_tree_slew is taken back: in route-3, sizing with no such floor left
# clkinv_1 driving the pair cells with a 1.97 ns slew.
set sizes {16 8 4 2 1}
set max_tree_slew 0.45

# The taps drive the gates' clock pins, and behind them the registers'.
# Route-11's tree at the placement estimate had taps sized down to clkinv_4
# with a 0.37 ns slew at ss on the gates, and their registers at up to
# 0.36 ns, where route-10's extracted clock pins reached 229 ps at tt
# against 150. The taps keep their slew under max_tap_slew instead.
set max_tap_slew 0.25
proc slew_floor {level} {
  return [expr {$level eq "tap" ? $::max_tap_slew : $::max_tree_slew}]
}

# The largest slew at the slow corner on the loads of a level's cells.
proc level_load_slew {domain level} {
  set worst 0.0
  foreach cell [get_cells clock_${domain}_*] {
    if {![regexp "_${level}_\\d+$" [get_full_name $cell]]} {
      continue
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc resize_level {domain level step} {
  global block sizes
  foreach cell [get_cells clock_${domain}_*] {
    set name [get_full_name $cell]
    if {![regexp "_${level}_\\d+$" $name]} {
      continue
    }
    set inst [$block findInst $name]
    regexp {clkinv_(\d+)$} [[$inst getMaster] getName] -> size
    set position [expr {[lsearch $sizes $size] + $step}]
    if {$position < 0 || $position >= [llength $sizes]} {
      return 0
    }
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_[lindex $sizes $position]]
  }
  return 1
}

foreach level {quadrant pair sub tap} {
  while 1 {
    sta::worst_slack_cmd max
    set core_mean [level_mean core $level slow]
    set cfg_mean [level_mean cfg $level slow]
    puts [format "%s: clk_cfg %.3f ns, clk_core %.3f ns" $level $cfg_mean $core_mean]
    if {$cfg_mean >= $core_mean - 0.05 || ![resize_level cfg $level 1]} {
      break
    }
    sta::worst_slack_cmd max
    set slew [level_load_slew cfg $level]
    if {$slew > [slew_floor $level]} {
      resize_level cfg $level -1
      puts [format "%s: a smaller size gives a %.3f ns slew; kept the larger" $level $slew]
      break
    }
  }
}

# Balancing at the taps. Each clk_core tap that reaches its loads more than
# balance_window ahead of the latest one is sized down a step (clkinv_16, 8,
# 4), in up to three rounds; a step that takes its loads' slew over
# max_tree_slew is taken back. On route-3's placement the taps then reached
# their loads within 0.62 ns of each other (from 0.88 ns), mostly because
# the lighter taps sped up their sub cells. The sparse quadrant beside the
# page column stays about 0.4 ns late from the sub level down: the same
# balancing at the pair and sub levels gained nothing there, and moved the
# mean 0.05 ns later and the context SRAMs 0.09 ns earlier, so it is left
# out.
set balance_window 0.15
set balance_sizes {16 8 4}
proc load_arrival {cell} {
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set values [join [dict values [clock_arrivals [get_pins -of_objects $net -filter "direction == input"] slow]]]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
proc load_slew {cell} {
  set worst 0.0
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
proc resize_cell {name step} {
  global block balance_sizes
  set inst [$block findInst $name]
  regexp {clkinv_(\d+)$} [[$inst getMaster] getName] -> size
  set position [expr {[lsearch $balance_sizes $size] + $step}]
  if {$position < 0 || $position >= [llength $balance_sizes]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_[lindex $balance_sizes $position]]
  return 1
}
foreach level {tap} {
  set cells {}
  foreach cell [get_cells clock_core_*] {
    if {[regexp "_${level}_\\d+$" [get_full_name $cell]]} {
      lappend cells [get_full_name $cell]
    }
  }
  for {set round 0} {$round < 3} {incr round} {
    sta::worst_slack_cmd max
    set arrival [dict create]
    foreach cell $cells {
      dict set arrival $cell [load_arrival [get_cells $cell]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrival]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrival]]
    puts [format "%s, round %d: %.3f to %.3f ns at the slow corner" $level $round $earliest $latest]
    set changed {}
    dict for {cell value} $arrival {
      if {$value < $latest - $balance_window && [resize_cell $cell 1]} {
        lappend changed $cell
      }
    }
    if {![llength $changed]} {
      break
    }
    sta::worst_slack_cmd max
    set kept 0
    foreach cell $changed {
      if {[load_slew [get_cells $cell]] > [slew_floor $level]} {
        resize_cell $cell -1
      } else {
        incr kept
      }
    }
    puts "$level, round $round: $kept of [llength $changed] sized down"
    if {!$kept} {
      break
    }
  }
}
set taps [lmap cell [get_cells clock_core_*] {expr {[regexp {_tap_\d+$} [get_full_name $cell]] ? [get_full_name $cell] : [continue]}}]

# The latest level-A cells, more than leaf_window after the mean of the
# clk_core registers, take the next larger cell, in up to two rounds, since
# their delays ranged from 0.28 to 0.58 ns on route-3's placement.
set leaf_window 0.25
set larger {sdlclkp_1 sdlclkp_2 sdlclkp_2 sdlclkp_4 clkbuf_2 clkbuf_4 clkbuf_4 clkbuf_8 clkbuf_8 clkbuf_16}
for {set round 0} {$round < 2} {incr round} {
  sta::worst_slack_cmd max
  set mean [register_mean clk_core slow]
  set changed 0
  foreach tap $taps {
    set net [get_nets -of_objects [get_pins -of_objects [get_cells $tap] -filter "direction == output"]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      set master [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
      if {![dict exists $larger $master]} {
        continue
      }
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set sinks [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
      set values [join [dict values [clock_arrivals $sinks slow]]]
      if {[llength $values] && [tcl::mathfunc::max {*}$values] > $mean + $leaf_window} {
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__[dict get $larger $master]]
        incr changed
      }
    }
  }
  puts [format "level A, round %d: %d cells over %.3f ns sized up" $round $changed [expr {$mean + $leaf_window}]]
  if {!$changed} {
    break
  }
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# What the slew floor leaves of the offset is taken up by clock delay cells
# in series between the clk_cfg mux and its trunk, each driving only the next
# one, until the clk_cfg registers' mean stands within 0.1 ns of clk_core's
# at the slow corner. It comes last, after the balancing above and the
# legalisation, with the parasitics estimated again at each step: measured
# before them, the offset ended 0.43 ns late. A delay cell as the trunk's
# own driver instead took the offset from -1.66 to +0.52 ns in one step
# (both tried on route-3's placement).
set cfg_mux [$block findInst u_clock_mux_cfg.u_mux]
lassign [dict get $mux_places cfg] delay_x delay_y
for {set index 0} {$index < 8} {incr index} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set core_mean [register_mean clk_core slow]
  set cfg_mean [register_mean clk_cfg slow]
  set gap [expr {$core_mean - $cfg_mean}]
  puts [format "delay: clk_cfg registers %.3f ns, clk_core %.3f ns" $cfg_mean $core_mean]
  if {$gap < 0.1} {
    break
  }
  set cell [expr {$gap > 0.7 ? "clkdlybuf4s50_1" : $gap > 0.4 ? "clkdlybuf4s25_1" : "clkdlybuf4s15_1"}]
  # the new cell takes the mux output and drives the old mux net's loads
  set mux_net [[$cfg_mux findITerm X] getNet]
  set loads [lmap iterm [$mux_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set name clock_cfg_delay_$index
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$cell] $name]
  place_at $inst [expr {$delay_x + 4 * ($index + 1)}] $delay_y
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  move_pins $loads $output
  [$inst findITerm A] connect $mux_net
  [$inst findITerm X] connect $output
  puts "delay: $name is $cell"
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

# Shift mode: scan_clk's delay cells in front of the earlier domains' muxes
# (flow/clock_measure.tcl), judged at the placement estimate. The repair
# stages after the tree buffer scan_clk's wires, so the global route stage
# balances again after its repair.
balance_shift clock_scan_delay {estimate_parasitics -placement} {} {}

detailed_placement
check_placement -verbose

global_connect
check_supply_pins
write_db $build/4_1_clock.odb
