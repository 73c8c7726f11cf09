# Synthesis of urm with Yosys and read_slang, flat, mapped for delay at the slow corner
yosys -import
source flow/kit.tcl

set build $::env(BUILD)
set lib $liberty(slow)

# libraries as black boxes
read_liberty -lib $lib
foreach master $sram_masters {
  read_liberty -lib $kit_ref/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
}

# elaboration
set slang_args [list -D SYNTHESIS --top urm --ignore-assertions]
foreach master [concat $sram_masters [list sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4]] {
  lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top urm

# generic synthesis
synth -flatten -top urm -noabc
opt_clean -purge

# Flops are named after their outputs so that scan, equivalence and the
# synchroniser checks can find them.
splitnets
yosys rename -wire t:*DFF*

# mapping
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lib {*}$dont_use_args
opt

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $file "set_load 5"
close $file
# ABC maps for delay and sizes the gates but adds no buffers. Its buffers
# were about 7,400 cells on the RTL with parked pages and two close heads,
# which took the netlist over the size check's 108,000, and the placement
# repair buffers the placed wires in any case.
abc -script flow/abc.script -liberty $lib {*}$dont_use_args -constr $constraints
setundef -zero
splitnets
opt_clean -purge

# ties and port buffers
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf $buffer_cell A X

# results
tee -o $build/reports/synth_check.txt check
tee -o $build/reports/synth_area.txt stat -liberty $lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
