# Clock trees: muxes, a planned H-tree over the logic, SRAM and scan branches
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
# the centre of the logic region, and a trunk cell beside each drives the
# wire to the root. clk_up's mux stands at the root of its own tree, and
# its port's wire comes to it as a buffered trunk, so that scan_clk's
# branch from the north edge runs about 1,050 um to it and not 2,400 um
# round the page column. The same mux at the clk_core root drove the four
# quadrant inputs in 0.68 ns with a 0.45 ns slew at the placement estimate,
# and they saw the edge 0.22 ns later than with the mux under the port, so
# the other two stay there. A mux2_2 took 1 ns at the slow corner to
# drive a root.
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
foreach domain {core cfg up} {
  set mux [$block findInst u_clock_mux_$domain.u_mux]
  $mux swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
}

# Where each port's wire enters the core: 20 um inside the edge under it.
proc port_entry {port} {
  global block core
  set box [[$block findBTerm $port] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [expr {min(max($x, [microns [$core xMin]] + 20), [microns [$core xMax]] - 20)}]
  set y [expr {min(max($y, [microns [$core yMin]] + 20), [microns [$core yMax]] - 20)}]
  return [list $x $y]
}

# Level-A pins of one domain, with their places and pin loads: every load
# of its mux output but the SRAMs.
proc pin_load {iterm} {
  global pin_loads
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![info exists pin_loads($key)]} {
    set pin_loads($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return $pin_loads($key)
}

proc level_a_pins {domain} {
  global block
  set pins {}
  foreach iterm [[[[$block findInst u_clock_mux_$domain.u_mux] findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lassign [centre_of [$iterm getInst]] x y
      lappend pins [list $x $y $iterm [pin_load $iterm]]
    }
  }
  return $pins
}

# Load of a group of level-A pins in pF: their pins and an estimate of the
# wire that reaches them, sqrt(n * area) plus half the box, at the flow's
# clock-wire capacitance.
set wire_load 0.19e-3
proc group_load {count load width height} {
  global wire_load
  return [expr {$load + $wire_load * (sqrt($count * $width * $height) + ($width + $height) / 2.0)}]
}

# Cuts items across their longer side where the two halves carry the same
# load. Route-13 cut at the median count, and its taps drove 125 to 374 fF
# of wire at ss extracted, the most over the sparse cells by the west
# channels and the page column.
proc load_split {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set along [expr {$width >= $height ? 0 : 1}]
  set across [expr {1 - $along}]
  set sorted [lsort -real -index $along $items]
  set count [llength $sorted]

  # loads of every prefix and every suffix
  set prefix {}
  set low 1e12
  set high -1e12
  set sum 0.0
  set start [lindex $sorted 0 $along]
  for {set index 0} {$index < $count} {incr index} {
    set item [lindex $sorted $index]
    set low [expr {min($low, [lindex $item $across])}]
    set high [expr {max($high, [lindex $item $across])}]
    set sum [expr {$sum + [lindex $item 3]}]
    lappend prefix [group_load [expr {$index + 1}] $sum [expr {[lindex $item $along] - $start}] [expr {$high - $low}]]
  }
  set suffix {}
  set low 1e12
  set high -1e12
  set sum 0.0
  set end [lindex $sorted end $along]
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set item [lindex $sorted $index]
    set low [expr {min($low, [lindex $item $across])}]
    set high [expr {max($high, [lindex $item $across])}]
    set sum [expr {$sum + [lindex $item 3]}]
    lappend suffix [group_load [expr {$count - $index}] $sum [expr {$end - [lindex $item $along]}] [expr {$high - $low}]]
  }
  set suffix [lreverse $suffix]

  set best 1
  set best_difference 1e12
  for {set cut 1} {$cut < $count} {incr cut} {
    set difference [expr {abs([lindex $prefix $cut-1] - [lindex $suffix $cut])}]
    if {$difference < $best_difference} {
      set best $cut
      set best_difference $difference
    }
  }
  return [list [lrange $sorted 0 [expr {$best - 1}]] [lrange $sorted $best end]]
}

proc centre_of_items {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# An H-tree of clkinv_16 in four inverter levels, which keep the polarity,
# shares each mux output out to the gates and leaf buffers (level A): four
# quadrant cells together at the root, each driving two pair cells, each
# pair cell four sub-quadrant cells and each of those four taps. For
# clk_core that gives 128 taps. Every cut balances load, not count, and
# every cell below the quadrant level stands at the centre of the pins that
# it serves. Route-13 cut a tap again while it spanned over 300 um, and a
# sub cell by the west channels ended up driving ten taps; with cuts by
# load every cell keeps its fanout.
set levels {{quadrant 2} {pair 1} {sub 2} {tap 2}}

# clk_core's top level is eight clkbuf_16 at the root, one for each pair
# cell, and its trunk is driven by an inverter, which keeps the polarity. A
# clkbuf_16 input is 7.5 fF against 38.3 fF for a clkinv_16, and the far
# end of the trunk is its most sensitive load: on route-17's placement two
# more clkinv_16 there made the quadrant outputs 0.03 to 0.15 ns later at
# ss. With
# four clkinv_16 quadrant cells, each driving two pair cells and the
# branches of two banks, the south-west quadrant drove 351 fF of wire over
# 1,538 um, and its intake FIFO entries were the latest sinks.
set core_levels {{quadrant 3 sky130_fd_sc_hd__clkbuf_16} {pair 0} {sub 2} {tap 2}}

# One level of a domain's tree under parent_net, then the levels below.
# Returns the nets of the cells built, keyed by level.
proc build_level {items levels parent_net prefix} {
  global inverter_cell
  if {![llength $levels]} {
    move_pins [lmap item $items {lindex $item 2}] $parent_net
    return {}
  }
  lassign [lindex $levels 0] level splits cell
  if {$cell eq ""} {
    set cell $inverter_cell
  }
  set groups [list $items]
  for {set cut 0} {$cut < $splits} {incr cut} {
    set next {}
    foreach group $groups {
      if {[llength $group] > 1} {
        lappend next {*}[load_split $group]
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
    set net [add_buffer $name $cell $x $y $parent_net]
    dict lappend built $level [list $x $y $net]
    dict for {below entries} [build_level $group [lrange $levels 1 end] $net $name] {
      dict lappend built $below {*}$entries
    }
    incr index
  }
  return $built
}

# A buffered wire along an L from one point to another: clkbuf_16 at most
# trunk_step apart, the first 10 um from the start. Returns the net at the
# far end. In route-3 a mux drove the whole millimetre to the quadrant cells
# with a 0.76 ns slew, and a buffer every 300 um made the quadrant level
# 0.3 ns later still, so a buffer drives up to 1,000 um. At 900 um the
# clk_core trunk of route-17's placement (916 um) took a second clkbuf_16,
# which added 0.51 ns at ss, and the one buffer of the plan brought every
# clk_core sink 0.20 ns earlier at the placement estimate. first_cell
# replaces the first buffer (clk_core's inverter), and any later ones stay
# clkbuf_16, so that the trunk inverts once.
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set trunk_step 1000.0
proc build_trunk {prefix net x0 y0 x1 y1 horizontal_first {first_cell ""}} {
  global trunk_cell trunk_step
  if {$horizontal_first} {
    set corners [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
  } else {
    set corners [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]
  }
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $trunk_step)))}]
  for {set index 0} {$index < $count} {incr index} {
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
    set cell [expr {$index == 0 && $first_cell ne "" ? $first_cell : $trunk_cell}]
    set net [add_buffer ${prefix}_trunk_$index $cell $x $y $net]
  }
  puts [format "%s: trunk of %d buffers over %.0f um" $prefix $count $length]
  return $net
}

# Page SRAM branches. Each page SRAM clock pin gets a clkbuf_8 of its own,
# 10 um out from the pin in the channel, and the buffer joins the clk_core
# level-A pins, so that the cuts by load give its wire to a tap of its own.
# clk0 and clk1 lie at opposite corners of the macro, over 650 um apart.
# Route-13 hung these buffers on the nearest tap net, which then drove up to
# 374 fF of wire, and clk1 of lane 0 came 0.6 ns after the mean at ss.
proc sram_buffer {inst pin name input_net} {
  set macro_box [$inst getBBox]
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
  set net [add_buffer $name sky130_fd_sc_hd__clkbuf_8 $x $y $input_net]
  move_pins [list $iterm] $net
  return [list $x $y $net]
}

set core_root [[[$block findInst u_clock_mux_core.u_mux] findITerm X] getNet]
set index 0
foreach inst $srams {
  if {[string match u_page_ram* [$inst getName]]} {
    foreach pin {clk0 clk1} {
      sram_buffer $inst $pin u_page_ram_clock_${pin}_$index $core_root
    }
    incr index
  }
}

# Trunks and trees. clk_up's trunk runs west along its port's channel
# first, since the page column lies between its port and the logic; the
# others run south from the north edge first. scan_clk's port buffer, from
# the placement repair, is where its branch to clk_up's mux starts.
set scan_net [[$block findBTerm scan_clk] getNet]
lassign [port_entry scan_clk] scan_x scan_y
foreach iterm [$scan_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $buffer_cell} {
    set scan_net [[[$iterm getInst] findITerm X] getNet]
    lassign [centre_of [$iterm getInst]] scan_x scan_y
  }
}
set mux_places [dict create]
foreach domain {core cfg up} {
  set mux [$block findInst u_clock_mux_$domain.u_mux]
  set pins [level_a_pins $domain]
  lassign [centre_of_items $pins] centre_x centre_y
  lassign [port_entry clk_$domain] entry_x entry_y
  if {$domain eq "up"} {
    place_at $mux $centre_x $centre_y
    dict set mux_places $domain [list $centre_x $centre_y]
    set port_pin [$mux findITerm A0]
    move_pins [list $port_pin] [build_trunk clock_$domain [$port_pin getNet] $entry_x $entry_y $centre_x $centre_y 1]
    set scan_pin [$mux findITerm A1]
    move_pins [list $scan_pin] [build_trunk clock_scan_$domain $scan_net $scan_x $scan_y $centre_x $centre_y 0]
    set root [[$mux findITerm X] getNet]
  } else {
    place_at $mux $entry_x $entry_y
    dict set mux_places $domain [list $entry_x $entry_y]
    set first [expr {$domain eq "core" ? $inverter_cell : ""}]
    set root [build_trunk clock_$domain [[$mux findITerm X] getNet] $entry_x $entry_y $centre_x $centre_y 0 $first]
  }
  set tree_nets($domain) [build_level $pins [expr {$domain eq "core" ? $core_levels : $levels}] $root clock_$domain]
  set tree_roots($domain) [list $root $centre_x $centre_y]
  puts "$domain: [llength $pins] level-A pins on [llength [dict get $tree_nets($domain) tap]] taps"
}

# Context SRAM branches. The context pins are scheduled early, so each bank
# takes an inverter of its own, which drives a clkbuf_8 at each of its two
# pins: two cells after the top level where the registers have four. The
# bank inverters hang on two clkbuf_16 bank roots at the clk_core root, one
# for the banks south of it and one for those north of it. Route-13 hung
# the pin buffers on the nearest pair net, which then drove eleven loads and
# 603 fF of wire at ss extracted. Tree-6 hung two bank inverters on each
# west quadrant net, and those quadrants' pair cells came 0.08 to 0.26 ns
# after the east ones at the placement estimate. clkbuf_8 bank roots left
# banks 0 and 1 0.22 ns after their plan at ss.
lassign $tree_roots(core) core_trunk_net root_x root_y
proc bank_root {side} {
  global bank_roots core_trunk_net root_x root_y
  if {![info exists bank_roots($side)]} {
    set bank_roots($side) [add_buffer clock_core_bank_root_$side sky130_fd_sc_hd__clkbuf_16 $root_x $root_y $core_trunk_net]
  }
  return $bank_roots($side)
}

# A clkinv_8 drives the 160 fF of a bank's branch in about 0.4 ns.
set index 0
foreach inst $srams {
  if {![string match u_context_ram* [$inst getName]]} {
    continue
  }
  set branch [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8] clock_core_bank_$index]
  set branch_net [odb::dbNet_create $block clock_core_bank_${index}_net]
  $branch_net setSigType CLOCK
  set places {}
  foreach pin {clk0 clk1} {
    lappend places [sram_buffer $inst $pin u_context_ram_clock_${pin}_$index $branch_net]
  }
  # The pins lie at opposite corners, so the inverter stands in the channel
  # on the macro's side towards the logic, level with their middle.
  lassign [centre_of_items $places] x y
  set macro_box [$inst getBBox]
  if {[$macro_box xMax] < [$core xMax] / 2} {
    set x [expr {[microns [$macro_box xMax]] + 10}]
  } else {
    set x [expr {[microns [$macro_box xMin]] - 10}]
  }
  place_at $branch $x $y
  [$branch findITerm Y] connect $branch_net
  [$branch findITerm A] connect [bank_root [expr {$y < $root_y ? 0 : 1}]]
  incr index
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
# (both tried on route-3's placement). Each step takes the largest cell of
# the shift balance's table whose delay fits the gap. Thresholds on the gap
# alone put a clkdlybuf4s15_1 (0.36 ns) into a gap of 0.16 ns under
# tree-7's clk_core tree and left clk_cfg 0.26 ns late.
set cfg_mux [$block findInst u_clock_mux_cfg.u_mux]
lassign [dict get $mux_places cfg] delay_x delay_y
for {set index 0} {$index < 8} {incr index} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set core_mean [register_mean clk_core slow]
  set cfg_mean [register_mean clk_cfg slow]
  set gap [expr {$core_mean - $cfg_mean}]
  puts [format "delay: clk_cfg registers %.3f ns, clk_core %.3f ns" $cfg_mean $core_mean]
  set cell ""
  foreach {candidate delay} $scan_delay_cells {
    if {$delay <= $gap} {
      set cell $candidate
      break
    }
  }
  if {$gap < 0.1 || $cell eq ""} {
    break
  }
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
