# Scan shift: test_mode = 1, scan_en = 1, every register on scan_clk

# clocks
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# With test_mode high every clock mux passes scan_clk and the resets bypass
# their synchronisers.
set_case_analysis 1 [get_ports test_mode]

# With scan_en high every scan flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# The tester releases every reset before it raises scan_en and holds them
# inactive for the whole shift (specification, section Test), so no reset
# edge is timed in this mode. The scan-shift simulation checks it.
set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n rst_up_n}]

source [file join [file dirname [info script]] environment.sdc]

# port budgets
source /opt/signoff/sdc.tcl

# Every other port but the clock itself is timed against scan_clk.
set inputs [get_ports -filter "direction == input && name != scan_clk" *]
set outputs [all_outputs]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 10.3 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.3 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
