# Power grid: met1 rails, met4 and met5 straps, SRAM bars joined on met5
source flow/setup.tcl
load_design $build/2_5_taps.odb

# supply nets
add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
check_supply_pins
set_voltage_domain -name Core -power vccd1 -ground vssd1

# We expect about 120 mW at full rate, SRAMs included, or 67 mA per rail.
# Fed from both ends, 3.2 um met5 straps at a 60 um pitch per net drop
# about 6 mV (0.35%) at the centre of the block, which leaves the rest of
# the 3% for the vias, the rails and the chip above. The same pitch crosses
# each SRAM's supply bars six or seven times. The met4 straps only carry
# current from the rails to the nearest met5 strap, 30 um at most.
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 60.0 -offset 15.0
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 60.0 -offset 15.0 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The SRAMs' own met4 bars take vias from every met5 strap that crosses them.
define_pdn_grid -name sram -macro -cells $sram_masters -orient {R0 R180 MX MY} -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

foreach net {vccd1 vssd1} {
  check_power_grid -net $net
}

write_db $build/2_6_power.odb
