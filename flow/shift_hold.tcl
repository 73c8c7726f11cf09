# Hold in shift mode from clk_core registers into clk_up registers
#
# In shift every register runs on scan_clk, so the paths from clk_core into
# clk_up (the FIFO's write pointer into its synchroniser, the entries into
# the uplink registers) get a hold check that the functional mode, where the
# two clocks are asynchronous, leaves out. The shift balance puts the domain
# means together, but the late clk_core sinks still stand after the early
# clk_up ones, and on route-16 the write pointer's synchroniser missed hold
# in shift by 0.294 ns at ss. Each clk_up data pin that stands within the
# margin gets a delay cell in front of it, the larger the further it misses.
# The functional mode bounds these paths at one clk_up period, far above
# what a delay cell adds.
#
# The paths from clk_up into the first stages of the clk_core side's
# synchronisers get the same check in shift: route-18's sign-off missed hold
# by 0.018 ns at ff from read_gray[2] into u_sync_read_gray's first stage.
# The estimate of both corners is loaded, so each path is judged at the
# corner where its hold is least, which for these is ff.
#
# Called right after balance_shift, with scan_clk and test_mode still set,
# and with the clk_up register clock pins read before scan_clk existed.
set shift_hold_cells {dlygate4sd3_1 0.5 dlygate4sd1_1 0.25 buf_1 0.0}
proc mend_shift_hold {up_clock_pins margin prefix estimate begin legalise} {
  global shift_hold_cells
  set block [ord::get_db_block]
  set data_pins {}
  set cells [get_cells -of_objects $up_clock_pins]
  set up_count [llength $cells]
  # first stages of the synchronisers into clk_core
  foreach cell [get_cells -quiet {u_async_fifo.u_sync_*.stage_meta*}] {
    if {[lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  foreach cell $cells {
    foreach data [get_pins -of_objects $cell] {
      if {[get_property $data lib_pin_name] eq "D"} {
        lappend data_pins $data
      }
    }
  }
  puts "shift hold: [llength $data_pins] data pins, $up_count clk_up registers and [expr {[llength $cells] - $up_count}] clk_core synchroniser first stages"

  set added 0
  for {set round 0} {$round < 4} {incr round} {
    eval $estimate
    set misses {}
    foreach end [find_timing_paths -path_delay min -to $data_pins -slack_max $margin \
                   -group_path_count 100000 -endpoint_path_count 1] {
      lappend misses [[$end path] pin] [sta::time_sta_ui [$end slack]]
    }
    puts "shift hold, round $round: [expr {[llength $misses] / 2}] data pins within $margin ns"
    if {![llength $misses]} {
      break
    }
    eval $begin
    foreach {pin slack} $misses {
      set gap [expr {$margin - $slack}]
      foreach {cell delay} $shift_hold_cells {
        if {$delay <= $gap} {
          break
        }
      }
      set name ${prefix}_$added
      set pin_name [get_full_name $pin]
      set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin_name]]]
      set data [$inst findITerm [get_property $pin lib_pin_name]]
      set input_net [$data getNet]
      set delay_cell [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$cell] $name]
      $delay_cell setLocation {*}[$inst getLocation]
      $delay_cell setPlacementStatus PLACED
      set output_net [odb::dbNet_create $block ${name}_net]
      $data disconnect
      $data connect $output_net
      [$delay_cell findITerm A] connect $input_net
      [$delay_cell findITerm X] connect $output_net
      puts [format "shift hold: %s before %s (slack %.3f ns)" $cell $pin_name $slack]
      incr added
    }
    eval $legalise
  }
  return $added
}
