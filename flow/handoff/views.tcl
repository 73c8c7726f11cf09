# Abstract LEF and netlists of the routed block
source flow/handoff/corners.tcl
set_thread_count $::env(THREADS)
read_db $::env(DATABASE)
set block [ord::get_db_block]

# netlists
write_verilog $handoff/urm.v
write_verilog -include_pwr_gnd $handoff/urm_power.v

# pdngen marks every met5 strap as a supply pin along its whole length. The
# chip's rings meet the straps only at the west and east edges, so the
# abstract keeps the end shapes, those that touch the outline and are no
# longer across the edge than along it.
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set ends {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set west [expr {[$box xMin] == [$die xMin]}]
      set east [expr {[$box xMax] == [$die xMax]}]
      set south [expr {[$box yMin] == [$die yMin]}]
      set north [expr {[$box yMax] == [$die yMax]}]
      if {(($west || $east) && $width <= $height) || (($south || $north) && $height <= $width)} {
        lappend ends [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if {![llength $ends]} {
    error "[$bterm getName] has no shape at the block edge"
  }
  foreach end $ends {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$end
    $bpin setPlacementStatus FIRM
  }
  puts "[$bterm getName]: [llength $ends] pins at the block edge"
}

# Every layer that the block uses is blocked over the whole outline.
write_abstract_lef -bloat_occupied_layers $handoff/urm.lef
