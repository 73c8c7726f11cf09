name,figure,value
urm,bench_cq_share_level0_peak,11
urm,bench_cq_share_one_channel_level,32
urm,bench_cq_share_running_drops,0
urm,bench_cq_share_stalled_total,32
urm,bench_crossbar_idle_cycles,0
urm,bench_cycles,27449
urm,bench_interleave_in_step_input_mbps,8041
urm,bench_interleave_mbps,8040
urm,bench_latency_cycles,19
urm,bench_latency_worst_cycles,20
urm,bench_peak_burst_cycles,28
urm,bench_release_input_mbps,7955
urm,bench_release_peak_refused_cycles,0
urm,bench_uplink_mbps,8039
urm,cell_area_um2,1.30243e+06
urm,core_area_um2,5.38609e+06
urm,die_area_um2,5.4863e+06
urm,excepted_endpoints,356
urm,exceptions,10
urm,hold_slack_ns,-0.512116
urm,max_delays_ns,25.66
urm,period_ns,12.86
urm,power_mw,217.679
urm,setup_slack_ns,-1.03565
urm,synth_cells,88375
urm,timed_endpoints,88575
urm,wire_length_um,1.02337e+07
