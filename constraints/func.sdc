# Functional mode: test_mode = 0, scan_en = 0

# clocks
create_clock -name clk_core -period 12.86 [get_ports clk_core]
set_clock_uncertainty -setup 0.386 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_cfg is clk_core divided by two at the source, so its rising edges fall
# on every second clk_core edge and paths between them are timed.
create_clock -name clk_cfg -period 25.72 -waveform {0 12.86} [get_ports clk_cfg]
set_clock_uncertainty -setup 0.772 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

create_clock -name clk_up -period 12.8 [get_ports clk_up]
set_clock_uncertainty -setup 0.384 [get_clocks clk_up]
set_clock_uncertainty -hold 0.05 [get_clocks clk_up]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The clock muxes pass the functional clocks and the reset synchronisers
# are in use while test_mode is low.
set_case_analysis 0 [get_ports test_mode]

# Scan flops and clock gates take their functional inputs while scan_en is low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]

# port budgets
source /opt/signoff/sdc.tcl

# west channel inputs
set channel_inputs [get_ports -filter "direction == input" {s0_axis_* s1_axis_* s2_axis_* s3_axis_*}]
set channel_outputs [get_ports -filter "direction == output" {s0_axis_* s1_axis_* s2_axis_* s3_axis_*}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 5.8 $channel_inputs
set_input_delay {*}$outside -min 0.0 $channel_inputs
set_output_delay {*}$outside -max 5.8 $channel_outputs
set_output_delay {*}$outside -min 0.0 $channel_outputs

# east uplink
set uplink_inputs [get_ports -filter "direction == input" m_axis_*]
set uplink_outputs [get_ports -filter "direction == output" m_axis_*]
set outside [at_mean_arrival clk_up]
set_input_delay {*}$outside -max 6.4 $uplink_inputs
set_input_delay {*}$outside -min 0.0 $uplink_inputs
set_output_delay {*}$outside -max 6.4 $uplink_outputs
set_output_delay {*}$outside -min 0.0 $uplink_outputs

# north registers and the scan ports of chains 0 to 6, on clk_cfg
set register_inputs [get_ports -filter "direction == input" {s_axil_* scan_clk scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set register_outputs [get_ports -filter "direction == output" {s_axil_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set outside [at_mean_arrival clk_cfg]
set_input_delay {*}$outside -max 10.3 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 10.3 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# Chain 7 runs on clk_up, so its scan ports keep the north budget against
# that clock.
set up_scan_input [get_ports {scan_in[7]}]
set up_scan_output [get_ports {scan_out[7]}]
set outside [at_mean_arrival clk_up]
set_input_delay {*}$outside -max 10.3 $up_scan_input
set_input_delay {*}$outside -min 0.0 $up_scan_input
set_output_delay {*}$outside -max 10.3 $up_scan_output
set_output_delay {*}$outside -min 0.0 $up_scan_output

# resets
set resets [get_ports {rst_core_n rst_cfg_n rst_up_n}]

# Resets are asserted asynchronously and released through each domain's
# synchroniser, so their inputs get a bound of one clk_core period instead
# of a budget, and no hold check.
set_max_delay 12.86 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# clk_up crossings

# clk_up is asynchronous to clk_core. Data crosses only through the FIFO and
# two-flop synchronisers, so these paths are bounded by one clk_up period,
# which keeps the bits of a Gray pointer within one count of each other.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_up]
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk_up] -to [get_clocks clk_core]

# Hold between the two clocks has no meaning, because their phase drifts.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_up]
set_false_path -hold -from [get_clocks clk_up] -to [get_clocks clk_core]
