# sky130A paths and cell choices, read by every stage

set kit_ref $::env(PDK_ROOT)/sky130A/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/sky130hd

set tech_lef $kit_platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $kit_platform/lef/sky130_fd_sc_hd_merged.lef

set liberty(slow) $kit_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set liberty(fast) $kit_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# SRAMs
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set sram_lef {}
foreach master $sram_masters {
  lappend sram_lef $kit_ref/sky130_sram_macros/lef/$master.lef
}

# Only typical views exist, so both corners read them. The flow reads the
# copies under the build folder, which lack the 0.04 ns pin slew limit.
set sram_liberty {}
foreach master $sram_masters {
  lappend sram_liberty $::env(BUILD)/lib/${master}_TT_1p8V_25C.lib
}

# cells
set tie_cell sky130_fd_sc_hd__conb_1
set buffer_cell sky130_fd_sc_hd__buf_4
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set site unithd

# Flops with an enable have slow scan twins (sedfxtp), so enables stay as muxes.
set dont_use {
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_*
  sky130_fd_sc_hd__edfxbp_*
  sky130_fd_sc_hd__sedf*
}
