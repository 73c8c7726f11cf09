# Slew and load repair with the SRAM pin buffers free

# The pin buffers are dont_touch to keep them from the timing repair's
# buffer removal, but repair_design stops with RSZ-3006 where it splits a
# net that loads one (route-16: a page data flop driving a pin buffer and
# the next flop's scan input). They are released for repair_design alone.
proc repair_design_at_pins {args} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held [$inst getName]
    }
  }
  if {$held ne {}} {
    unset_dont_touch [get_cells $held]
  }
  repair_design {*}$args
  if {$held ne {}} {
    set_dont_touch [get_cells $held]
  }
}
