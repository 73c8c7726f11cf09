# Yucamane-URM sign-off limits, from the specification
kind = "block"
kit = "sky130hd"

# planned size is about 36,000 instances; this is the ceiling
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met5"

# SRAM power for IR analysis, an estimate at full rate
[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

# clocks: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.86
uncertainty_ns = [0.05, 0.386]

[[timing.clock]]
name = ["clk_up"]
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.384]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 25.72
uncertainty_ns = [0.05, 0.772]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# every port
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# west: four channel inputs on clk_core
[[timing.port]]
name = ["s0_axis_*", "s1_axis_*", "s2_axis_*", "s3_axis_*"]
modes = ["func"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.8]

# east: uplink on clk_up, the MAC is across the spine
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

# north: registers on clk_cfg
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 10.3]
output_ns = [0.0, 10.3]

# north: scan ports in the functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 10.3]
output_ns = [0.0, 10.3]

# every port in scan shift, against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.3]
output_ns = [0.0, 10.3]

# sustained uplink payload rate, printed by the testbench's workload run
[[goal]]
figure = "bench_uplink_mbps"
min = 8000

# outline fixed at RTL freeze: 45% starting utilisation at 1.3:1,
# die 2,667.615 x 2,056.63 um
[[goal]]
figure = "die_area_um2"
min = 5486000
max = 5486600
