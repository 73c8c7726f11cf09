# Well taps, with rows cut around the SRAMs and their halos
source flow/setup.tcl
load_design $build/2_4_scan.odb

set halo $::env(MACRO_HALO)
tapcell -tapcell_master $tap_cell -distance 14 -halo_width_x $halo -halo_width_y $halo

write_db $build/2_5_taps.odb
