name,figure,value
urm,bench_cycles,9710
urm,bench_latency_cycles,17
urm,bench_latency_worst_cycles,17
urm,bench_peak_burst_cycles,28
urm,bench_uplink_mbps,8038
urm,cell_area_um2,852765
urm,core_area_um2,5.38609e+06
urm,die_area_um2,5.4863e+06
urm,excepted_endpoints,356
urm,exceptions,10
urm,hold_slack_ns,-4.15947
urm,max_delays_ns,25.66
urm,period_ns,12.86
urm,power_mw,173.042
urm,setup_slack_ns,-15.6549
urm,synth_cells,67557
urm,timed_endpoints,57307
urm,wire_length_um,7.42841e+06
