# The reader's walk through the page pool's tables, drawn together after
# global placement.
#
# The walk is one cycle: each walk page copy selects an entry of its
# 16-page slice of the link, start-lane and last-word tables, the eight
# slices' results are merged, and the reader's next page goes back to every
# copy. Placed freely (route-6) the slices spread over 1.3 mm of the logic
# region's width, pulled apart by the tables' write ports, and the loop
# missed by 6.7 ns after the placement repair, 4.5 ns of it in repeaters.
# The placer's own regions could not hold it: with the tables in a region
# of their own, inclusive or exclusive, the placer counted 629,559 um2 of
# fixed cells in a region of 270,000 um2, its overflow never fell and it
# stopped with GPL-0305.
#
# So the loop's registers and every cell on a path between two of them are
# found by query (the forward cone of their outputs meets the backward cone
# of their inputs), and their places are drawn towards their centroid by
# SCALE; the legalisation after the placement repair then spreads them.
# Drawn half way (route-7), the loop's cells crowded each other and the
# tree's repair ended at -0.745 ns with 177 pins over the slew limit; drawn
# 0.7 of the way back from the same placement (route-8) it ended at
# -0.533 ns (TNS -30.2 against -109.8) with 79, so SCALE is 0.7.
source flow/setup.tcl
load_design $build/3_1_global.odb
set block [ord::get_db_block]
set scale 0.7

proc is_sequential {inst} {
  return [regexp {__(s?df|s?dl|edf|sdlclkp|dlclkp|conb)} [[$inst getMaster] getName]]
}

proc is_walk_register {name} {
  return [expr {[string match {u_page_pool.g_meta_slice*} $name] ||
                [string match {meta_page*} $name] ||
                [string match {u_uplink_reader.walk*} $name]}]
}

# cells reached from the registers through combinational cells only, in the
# direction given (output: towards loads, input: towards drivers)
proc cone {registers direction} {
  set reached [dict create]
  set front $registers
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {$direction eq "output" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          if {$direction eq "output" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
            continue
          }
          set cell [$other getInst]
          set name [$cell getName]
          if {[dict exists $reached $name] || [is_sequential $cell] || [[$cell getMaster] isBlock]} {
            continue
          }
          dict set reached $name 1
          lappend next $cell
        }
      }
    }
    set front $next
  }
  return $reached
}

set registers {}
foreach inst [$block getInsts] {
  if {[is_walk_register [$inst getName]]} {
    lappend registers $inst
  }
}
set forward [cone $registers output]
set backward [cone $registers input]
set members $registers
dict for {name unused} $forward {
  if {[dict exists $backward $name]} {
    lappend members [$block findInst $name]
  }
}
if {[llength $registers] == 0 || [llength $members] == [llength $registers]} {
  error "walk loop: [llength $registers] registers and no cells between them"
}

set sum_x 0
set sum_y 0
foreach inst $members {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $members]}]
set centre_y [expr {$sum_y / [llength $members]}]
foreach inst $members {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {int($centre_x + $scale * ($x - $centre_x))}] \
    [expr {int($centre_y + $scale * ($y - $centre_y))}]
}
puts [format "walk loop: %d registers and %d cells between them drawn by %.2f towards (%.0f, %.0f) um" \
  [llength $registers] [expr {[llength $members] - [llength $registers]}] $scale \
  [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}]]

write_db $build/3_1_walk.odb
