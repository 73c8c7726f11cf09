# Layer parasitics per corner, for estimates before extraction. Each value is
# the platform's correlated one times the ratio of the sky130A extraction
# rules (rules.openrcx.sky130A.max.calibre for slow, .min. for fast) to the
# nominal ones, at minimum width and twice minimum spacing.

# slow, maximum RC
set_layer_rc -corner slow -layer li1  -resistance 9.5369e-02 -capacitance 1.6099e-04
set_layer_rc -corner slow -layer met1 -resistance 1.2010e-03 -capacitance 1.8754e-04
set_layer_rc -corner slow -layer met2 -resistance 1.2010e-03 -capacitance 1.5054e-04
set_layer_rc -corner slow -layer met3 -resistance 2.1296e-04 -capacitance 2.2335e-04
set_layer_rc -corner slow -layer met4 -resistance 2.1296e-04 -capacitance 1.5746e-04
set_layer_rc -corner slow -layer met5 -resistance 2.2797e-05 -capacitance 1.7011e-04

# fast, minimum RC
set_layer_rc -corner fast -layer li1  -resistance 5.3605e-02 -capacitance 1.3656e-04
set_layer_rc -corner fast -layer met1 -resistance 6.7593e-04 -capacitance 1.5376e-04
set_layer_rc -corner fast -layer met2 -resistance 6.7593e-04 -capacitance 1.2315e-04
set_layer_rc -corner fast -layer met3 -resistance 1.1643e-04 -capacitance 1.9583e-04
set_layer_rc -corner fast -layer met4 -resistance 1.1643e-04 -capacitance 1.3894e-04
set_layer_rc -corner fast -layer met5 -resistance 1.3553e-05 -capacitance 1.4577e-04

# vias as the platform gives them
foreach corner {slow fast} {
  set_layer_rc -corner $corner -via mcon -resistance 9.249146e-03
  set_layer_rc -corner $corner -via via -resistance 4.5e-03
  set_layer_rc -corner $corner -via via2 -resistance 3.368786e-03
  set_layer_rc -corner $corner -via via3 -resistance 0.376635e-03
  set_layer_rc -corner $corner -via via4 -resistance 0.00580e-03
}

# Estimates average a vertical and a horizontal layer. Signals take met2 and
# met3, where most of them run, and clocks met3 and met4.
foreach corner {slow fast} {
  set_wire_rc -corner $corner -signal -layers {met2 met3}
  set_wire_rc -corner $corner -clock -layers {met3 met4}
}
