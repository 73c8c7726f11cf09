# Session setup shared by the OpenROAD stages
source flow/kit.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# Corners. The SRAM views are read once for each corner, and OpenSTA warns
# that the library exists while it keeps a copy for the second corner.
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $liberty($corner)
  foreach file $sram_liberty {
    read_liberty -corner $corner $file
  }
}

# Settings that need the database, after each stage reads its own.
proc prepare_design {} {
  global dont_use
  set_dont_use $dont_use
  source flow/rc.tcl
}

# Padding for every legalisation, set in each session since the database
# does not keep it. Route-5's detailed router ended its first pass with
# 193,730 markers, 121,059 of them met1 shorts, on abutted rows of small
# cells (nand2_1, o21ai_0 and nor2_1 are a third of the netlist), so every
# cell keeps one free site on each side for its pins' met1 access. A conb_1
# beside some cells (o21ai_0, and3_1) breaks npc.2 in the GDS, so tie cells
# keep theirs as well.
proc set_padding {} {
  set_placement_padding -global -left 1 -right 1
  set_placement_padding -masters $::tie_cell -left 1 -right 1
}

proc load_design {database} {
  read_db $database
  prepare_design
}

# Reads an SDC and fails on any object that matches nothing, since OpenSTA
# only warns and drops the constraint.
proc read_constraints {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "$file: $message"
  }
  set misses [regexp -all -inline -line {^.*(not found|no valid objects).*$} $log]
  if {[llength $misses]} {
    error "$file: [llength $misses] constraint objects match nothing"
  }
}

# Fails on anything that check_setup reports: unconstrained endpoints,
# unclocked registers, loops, registers on several clocks. An input without
# a delay passes only where a set_max_delay bounds it (the resets).
proc check_constraints {file} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks -no_output_delay
  set log [string trim [sta::redirect_string_end]]
  set failed [expr {$log ne ""}]
  if {$log ne ""} {
    puts $log
  }

  sta::redirect_string_begin
  check_setup -verbose -no_input_delay
  set missing [regexp -all -inline -line {^  (\S+)$} [sta::redirect_string_end]]
  foreach {line port} $missing {
    sta::redirect_string_begin
    report_checks -from [get_ports $port] -path_delay max
    if {![regexp {max_delay} [sta::redirect_string_end]]} {
      puts "input $port has neither a delay nor a bound"
      set failed 1
    }
  }

  if {$failed} {
    error "$file: check_setup is not clean"
  }
  puts "$file: check_setup clean"
}

# Every supply pin must be on a supply net once global_connect has run.
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
}

# The flow works in the functional mode with scan_en and test_mode left
# free, so that buffering and repair reach their nets, which every scan flop
# and clock mux loads. Their paths stay untimed, since each mode's SDC holds
# them constant by case analysis.
proc read_flow_constraints {} {
  read_constraints constraints/func.sdc
  check_constraints constraints/func.sdc
  set enables [get_ports {scan_en test_mode}]
  unset_case_analysis $enables
  set_false_path -from $enables
}

# Slew and load, setup and hold repair, as each stage after the clock tree
# runs it. Setup repair leaves out its last-gasp phase, which ran for over
# 25 minutes on a -6.7 ns path without a gain.
proc repair_stage {margin} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_last_gasp -verbose
  repair_timing -hold -hold_margin $margin -setup_margin 0.0 -max_buffer_percent 8
}
