# Area of each unit and widths of the buses between units, from a
# hierarchical synthesis of the RTL (the flow's own netlist is flat)
yosys -import
source flow/kit.tcl

set out $::env(OUT)
file mkdir $out
set lib $liberty(slow)

read_liberty -lib $lib
foreach master $sram_masters {
  read_liberty -lib $kit_ref/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
}

set slang_args [list -D SYNTHESIS --top urm --ignore-assertions --keep-hierarchy]
foreach master [concat $sram_masters [list sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4]] {
  lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top urm

# top-level connectivity before any flattening
proc_clean
opt_clean
write_json $out/top.json

# per-unit area, mapped with the flow's ABC script
synth -top urm -noabc
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lib {*}$dont_use_args
opt
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $file "set_load 5"
close $file
abc -script flow/abc.script -liberty $lib {*}$dont_use_args -constr $constraints
opt_clean -purge
tee -o $out/unit_area.txt stat -liberty $lib
