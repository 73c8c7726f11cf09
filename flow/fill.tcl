# Fill and decap after routing. filler_placement ignores placement padding,
# so the tie cells' padding sites get fill_1 (no poly, so no npc.2 risk)
# first, and the padding is then dropped for the rest of the fill.
proc fill_tie_padding {tie_master} {
  set block [ord::get_db_block]
  set fill [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
  set site_width [$fill getWidth]

  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set placed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} {
      continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    foreach x [list [expr {[$box xMin] - $site_width}] [$box xMax]] {
      set free 1
      foreach span [dict get $rows $y] {
        lassign $span low high
        if {$low < $x + $site_width && $high > $x} {
          set free 0
          break
        }
      }
      set in_row 0
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == $y && [$row_box xMin] <= $x && [$row_box xMax] >= $x + $site_width} {
          set in_row 1
          break
        }
      }
      if {$free && $in_row} {
        set cell [odb::dbInst_create $block $fill "TIE_FILL_$placed"]
        $cell setOrient [$inst getOrient]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        dict lappend rows $y [list $x [expr {$x + $site_width}]]
        incr placed
      }
    }
  }
  puts "fill_1 beside tie cells: $placed"
}

fill_tie_padding $tie_cell
set_placement_padding -masters $tie_cell -left 0 -right 0
set_placement_padding -global -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
