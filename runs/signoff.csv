name,figure,value
urm,bench_cq_share_level0_peak,15
urm,bench_cq_share_one_channel_level,32
urm,bench_cq_share_running_drops,0
urm,bench_cq_share_stalled_total,32
urm,bench_crossbar_idle_cycles,0
urm,bench_cycles,27449
urm,bench_interleave_in_step_input_mbps,8041
urm,bench_interleave_mbps,8040
urm,bench_latency_cycles,17
urm,bench_latency_worst_cycles,17
urm,bench_peak_burst_cycles,28
urm,bench_release_input_mbps,7955
urm,bench_release_peak_refused_cycles,0
urm,bench_uplink_mbps,8039
urm,cell_area_um2,1.14654e+06
urm,core_area_um2,5.38609e+06
urm,die_area_um2,5.4863e+06
urm,excepted_endpoints,356
urm,exceptions,10
urm,hold_slack_ns,-1.11928
urm,max_delays_ns,25.66
urm,period_ns,12.86
urm,power_mw,198.313
urm,setup_slack_ns,-5.37823
urm,synth_cells,82541
urm,timed_endpoints,79779
urm,wire_length_um,9.58277e+06
