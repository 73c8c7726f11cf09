# The SRAM LEFs give no antenna values, so their input pins get the gate area
# that the run-time LEF copies state (SRAM_ANTENNA_GATE_AREA in the Makefile),
# and repair then protects the nets into them.
set sram_antenna_gate_area $::env(SRAM_ANTENNA_GATE_AREA)
foreach master $sram_masters {
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && ![$mterm hasDefaultAntennaModel]} {
      [$mterm createDefaultAntennaModel] addGateAreaEntry $sram_antenna_gate_area
    }
  }
}
