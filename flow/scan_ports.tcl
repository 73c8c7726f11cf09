# Chain 7 runs on clk_up, while the functional SDC times every scan port
# against clk_cfg, so its scan_in and scan_out paths cross two unrelated
# clocks there. The flow leaves them out of repair. They are timed in the
# shift mode, where every chain runs on scan_clk.
set_false_path -from [get_ports {scan_in[7]}]
set_false_path -to [get_ports {scan_out[7]}]
