# Read-back of the abstract against the block, and the flat block's port
# figures at every corner
# Seen to fail on a copy of route-1's abstract without the pin s1_axis_tready.
source flow/handoff/corners.tcl
source flow/handoff/measure.tcl
set_thread_count $::env(THREADS)
set out $handoff/readback
file mkdir $out
file delete -force $out/block.txt $out/ports.txt

define_corners {*}[dict keys $handoff_corners]
foreach corner [dict keys $handoff_corners] {
  read_liberty -corner $corner $corner_liberty($corner)
  foreach file $sram_liberty {
    read_liberty -corner $corner $file
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# abstract, in a database of its own with the kit's technology LEF
set abstract_db [odb::dbDatabase_create]
odb::read_lef $abstract_db $tech_lef
set abstract_lib [odb::read_lef $abstract_db $handoff/urm.lef]
set abstract [$abstract_lib findMaster urm]
set problems {}
if {$abstract eq "NULL"} {
  error "$handoff/urm.lef holds no macro urm"
}
set scale [expr {double([$abstract_lib getDbUnitsPerMicron]) / [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set width [expr {[$abstract getWidth] / $scale}]
set height [expr {[$abstract getHeight] / $scale}]
if {[$abstract getType] ne "BLOCK"} {
  lappend problems "urm is of class [$abstract getType], not BLOCK"
}
if {$width != [$die dx] || $height != [$die dy]} {
  lappend problems "outline $width x $height differs from the die, [$die dx] x [$die dy]"
}

# every port a pin of the same direction, and every shape at the outline
set sides {west 0 east 0 north 0 south 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$abstract findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend problems "port $name has no pin"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    lappend problems "pin $name is [$mterm getIoType] [$mterm getSigType], the port [$bterm getIoType] [$bterm getSigType]"
  }
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      set box_sides {}
      if {[$box xMin] == 0} { lappend box_sides west }
      if {[$box xMax] == [$abstract getWidth]} { lappend box_sides east }
      if {[$box yMin] == 0} { lappend box_sides south }
      if {[$box yMax] == [$abstract getHeight]} { lappend box_sides north }
      if {![llength $box_sides]} {
        lappend problems "pin $name has a $layer shape off the outline"
      } elseif {$supply && ($layer ne "met5" || [lindex $box_sides 0] ni {west east})} {
        lappend problems "supply pin $name has a $layer shape on the [join $box_sides { and }] side"
      }
      if {!$supply} {
        dict incr sides [lindex $box_sides 0]
      }
    }
  }
  if {$shapes == 0} {
    lappend problems "pin $name has no shape"
  }
}
set port_count [llength [$block getBTerms]]
if {[llength [$abstract getMTerms]] != $port_count} {
  lappend problems "[llength [$abstract getMTerms]] pins for $port_count ports"
}
set obstructed {}
foreach box [$abstract getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
foreach layer {met1 met2 met3 met4 met5} {
  if {$layer ni $obstructed} {
    lappend problems "no obstruction on $layer"
  }
}
set microns [$block getDbUnitsPerMicron]
puts "abstract: [expr {$width / $microns}] x [expr {$height / $microns}] um, $port_count pins, signal shapes by side: $sides"
puts "abstract: obstructions on [lsort -unique $obstructed]"
foreach problem $problems {
  puts "FAIL: $problem"
}
if {[llength $problems]} {
  error "the abstract does not match the block"
}

# ports, for the model's read-back
set handle [open $out/ports.txt w]
foreach bterm [$block getBTerms] {
  set direction [string tolower [$bterm getIoType]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set direction supply
  }
  puts $handle "[$bterm getName] $direction"
}
close $handle

foreach corner [dict keys $handoff_corners] {
  read_spef -corner $corner $handoff/urm_$corner.spef
}

# Flat figures, first as the model is written, without the derates, then
# with the block's own OCV, which the model leaves out.
read_probe_constraints $handoff/urm_func.sdc $out/probe_block.sdc
set nominal {}
foreach corner [dict keys $handoff_corners] {
  dict set nominal $corner [probe_figures $corner]
}
sdc_subset $handoff/urm_func.sdc {set_timing_derate} $out/probe_derate.sdc
read_sdc $out/probe_derate.sdc

set handle [open $out/block.txt.new w]
foreach corner [dict keys $handoff_corners] {
  foreach figure [dict get $nominal $corner] derated [probe_figures $corner] {
    puts $handle [format "%s %s %s %.4f %.4f" $corner {*}$figure [lindex $derated 2]]
  }
}
close $handle
file rename -force $out/block.txt.new $out/block.txt
puts "wrote $out/block.txt"
