# Placed design: slack per clock at the slow corner, worst paths and size
source flow/setup.tcl
load_design $build/3_3_detail.odb
read_constraints constraints/func.sdc
estimate_parasitics -placement
set reports $build/reports

# slack per capture clock
set slack_file [open $reports/placed_timing.txt w]
puts $slack_file "Placed timing, slow corner (ss_100C_1v60, maximum RC), ideal clocks, func mode"
puts $slack_file ""
puts $slack_file [format "%-20s %10s %12s %10s" "capture clock" "WNS (ns)" "TNS (ns)" failing]
set worst {}
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1] {
  set clock [$end target_clk]
  set group [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
  if {[$end is_path_delay]} {
    set group "$group (bound)"
  }
  if {![dict exists $worst $group]} {
    dict set worst $group [list [$end slack] 0.0 0]
  }
  lassign [dict get $worst $group] least total count
  set slack [$end slack]
  if {$slack < $least} {
    set least $slack
  }
  if {$slack < 0} {
    set total [expr {$total + $slack}]
    incr count
  }
  dict set worst $group [list $least $total $count]
}
foreach group [lsort [dict keys $worst]] {
  lassign [dict get $worst $group] least total count
  puts $slack_file [format "%-20s %10.3f %12.3f %10d" $group [sta::time_sta_ui $least] [sta::time_sta_ui $total] $count]
}
close $slack_file

# worst paths of each clock
set paths $reports/placed_paths.txt
report_checks -path_delay max -corner slow -group_path_count 2 -fields {slew cap fanout} -digits 3 > $paths
report_checks -path_delay min -corner fast -group_path_count 1 -digits 3 >> $paths

# electrical rule summary
report_check_types -max_slew -max_capacitance -max_fanout > $reports/placed_electrical.txt

# size
set cells 0
set taps 0
set flops 0
set buffers 0
set area 0
set macro_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  set name [$master getName]
  if {$name eq $tap_cell} {
    incr taps
  } else {
    incr cells
    if {[regexp {__s?df} $name]} { incr flops }
    if {[regexp {__(buf|clkbuf)_} $name]} { incr buffers }
  }
  set area [expr {$area + $size}]
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
set size_file [open $reports/placed_size.txt w]
puts $size_file "Placed size"
puts $size_file ""
puts $size_file [format "%-36s %12d" "standard cells, taps aside" $cells]
puts $size_file [format "%-36s %12d" "  of which flops" $flops]
puts $size_file [format "%-36s %12d" "  of which buffers" $buffers]
puts $size_file [format "%-36s %12d" "taps" $taps]
puts $size_file [format "%-36s %12.0f" "standard cell area, taps in (um2)" $area]
puts $size_file [format "%-36s %12.0f" "SRAM area (um2)" $macro_area]
puts $size_file [format "%-36s %12.0f" "core area (um2)" $core_area]
puts $size_file [format "%-36s %12.1f" "utilisation (%)" [expr {100.0 * ($area + $macro_area) / $core_area}]]
close $size_file

foreach file {placed_timing.txt placed_size.txt placed_electrical.txt} {
  set handle [open $reports/$file]
  puts [read $handle]
  close $handle
}

# placement as DEF, for the picture
write_def $build/3_3_detail.def
