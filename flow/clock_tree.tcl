# Clock trees from the test clock muxes, then the SRAM branches and the skew schedule
source flow/setup.tcl
load_design $build/3_4_stitch.odb
global_connect
read_flow_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place_at {name x y} {
  global block dbu
  set inst [$block findInst $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Roots. clk_core and clk_cfg leave their muxes in the channel between the
# SRAM columns at the die centre, so that both trees start from the same
# point and reach the north registers over the same distance. clk_up's mux
# stays east of the page column, next to its port.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
place_at u_clock_mux_core.u_mux [expr {$centre_x - 100}] $centre_y
place_at u_clock_mux_cfg.u_mux [expr {$centre_x - 100}] [expr {$centre_y + 10}]

# A mux2_2 took 1 ns at the slow corner to drive the root buffers.
foreach domain {core cfg up} {
  [$block findInst u_clock_mux_$domain.u_mux] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
}

# The SRAM clock pins leave the tree while it is built, since the builder
# clocks macros on their own branch. They are hung back on below, each at
# its planned arrival.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

set_placement_padding -masters $tie_cell -left 1 -right 1
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -macro_clustering_size 10 -macro_clustering_max_diameter 200

# Each clock port gets a buffer of its own, which also drives the trunk to
# its mux.
foreach port {clk_core clk_cfg clk_up} {
  set term [$block findBTerm $port]
  set box [$term getBBox]
  set x [expr {min(max([$box xMin], [[$block getCoreArea] xMin] + 5000), [[$block getCoreArea] xMax] - 15000) / double($dbu)}]
  set y [expr {min(max([$box yMin], [[$block getCoreArea] yMin] + 5000), [[$block getCoreArea] yMax] - 8000) / double($dbu)}]
  insert_buffer -net [[$term getNet] getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -location [list $x $y] -buffer_name ${port}_input -net_name ${port}_trunk
}

# SRAM branches
proc add_buffer {name master x y input_net} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  return $output
}

proc micron_box {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Each SRAM column gets a branch of its own: a root buffer near the muxes,
# a column buffer in the channel at the column's middle, and one buffer in
# the channel below each SRAM that drives both of its clock pins.
set root_net [[[$block findInst u_clock_mux_core.u_mux] findITerm X] getNet]
foreach column {context page} {
  set srams {}
  foreach entry $sram_clock_pins {
    set inst [[lindex $entry 0] getInst]
    if {[string match u_${column}_ram.* [$inst getName]] && $inst ni $srams} {
      lappend srams $inst
    }
  }
  set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams]
  lassign [micron_box [lindex $srams 0]] x0
  lassign [micron_box [lindex $srams 0]] - - x1
  set middle_x [expr {($x0 + $x1) / 2}]
  lassign [micron_box [lindex $srams 1]] - - - below
  lassign [micron_box [lindex $srams 2]] - above
  set branch($column) [add_buffer ${column}_sram_root sky130_fd_sc_hd__clkbuf_16 \
    [expr {$centre_x - 90}] [expr {$centre_y - 20}] $root_net]
  set column_net [add_buffer ${column}_sram_column sky130_fd_sc_hd__clkbuf_16 \
    $middle_x [expr {($below + $above) / 2}] $branch($column)]
  set index 0
  foreach inst $srams {
    lassign [micron_box $inst] - bottom
    set sram_net [add_buffer ${column}_sram_$index sky130_fd_sc_hd__clkbuf_8 $middle_x [expr {$bottom - 20}] $column_net]
    foreach pin {clk0 clk1} {
      [$inst findITerm $pin] connect $sram_net
    }
    incr index
  }
}
# Arrivals with the trees propagated
proc clock_arrivals {pins corner} {
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ (\\S+) \\^ \\(clock prop" [$path tag] -> clock]} {
        dict lappend found $clock [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc register_means {corner} {
  set means {}
  dict for {clock values} [clock_arrivals [sta::all_registers -clock_pins] $corner] {
    dict set means $clock [mean $values]
  }
  return $means
}

proc sram_pins {column} {
  return [get_pins -of_objects [get_cells u_${column}_ram.*] -filter "name =~ clk*"]
}

proc sram_mean {column corner} {
  return [mean [dict get [clock_arrivals [sram_pins $column] $corner] clk_core]]
}

proc update_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

set ::clock_tree_built 1
read_flow_constraints
update_arrivals

# Skew schedule. The SRAM branches and the clk_cfg tree get clkbuf_4 stages
# at their roots until they reach their planned arrival at the slow corner.
# Stages of the tree's own kind scale with the clk_core tree at the other
# corner. The first stage on a long branch costs about 0.6 ns and later ones
# about 0.2 ns, so each round adds what a 0.4 ns guess allows and then
# learns the real step. The context SRAMs are planned 1.0 ns ahead of the clk_core
# mean, since their read is a half-cycle path to the B2 register (the
# schedule in the specification gives 0.4 ns at the fast corner).
set delay_cell sky130_fd_sc_hd__clkbuf_4
set offset(context) 1.0
set offset(page) 0.0
foreach column {context page} {
  set root [$block findInst ${column}_sram_root]
  set location [list [expr {[[$root getBBox] xMin] / double($dbu)}] [expr {[[$root getBBox] yMin] / double($dbu)}]]
  set step_delay 0.4
  set last ""
  for {set round 0} {$round < 8} {incr round} {
    set target [expr {[dict get [register_means slow] clk_core] - $offset($column)}]
    set arrival [sram_mean $column slow]
    puts [format "%s SRAM clocks at %.3f ns, planned %.3f ns" $column $arrival $target]
    if {$last ne "" && $arrival > $last} {
      set step_delay [expr {max(0.1, ($arrival - $last) / $count)}]
    }
    if {$arrival > $target - 0.1} {
      break
    }
    set count [expr {max(1, int(($target - $arrival) / $step_delay))}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -net [$branch($column) getName] -buffer_cell $delay_cell -location $location \
        -buffer_name ${column}_sram_delay
    }
    set last $arrival
    update_arrivals
  }
}

set cfg_net [[[$block findInst u_clock_mux_cfg.u_mux] findITerm X] getNet]
set cfg_box [[$block findInst u_clock_mux_cfg.u_mux] getBBox]
set step_delay 0.4
set last ""
for {set round 0} {$round < 8} {incr round} {
  set means [register_means slow]
  set arrival [dict get $means clk_cfg]
  set target [dict get $means clk_core]
  puts [format "clk_cfg mean %.3f ns, clk_core mean %.3f ns" $arrival $target]
  if {$last ne "" && $arrival > $last} {
    set step_delay [expr {max(0.1, ($arrival - $last) / $count)}]
  }
  if {$arrival > $target - 0.1} {
    break
  }
  set count [expr {max(1, int(($target - $arrival) / $step_delay))}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -net [$cfg_net getName] -buffer_cell $delay_cell \
      -location [list [expr {[$cfg_box xMin] / double($dbu)}] [expr {[$cfg_box yMin] / double($dbu)}]] \
      -buffer_name clk_cfg_delay
  }
  set last $arrival
  update_arrivals
}

detailed_placement
check_placement -verbose
update_arrivals

foreach corner {slow fast} {
  set means [register_means $corner]
  dict for {clock value} $means {
    puts [format "%s %s register mean %.3f ns" $corner $clock $value]
  }
  foreach column {context page} {
    puts [format "%s %s SRAM clocks %.3f ns" $corner $column [sram_mean $column $corner]]
  }
}

global_connect
check_supply_pins
write_db $build/4_1_clock.odb
