name,figure,value
larch_lsf,bench_bist_cycles,20529
larch_lsf,bench_cycles,16936
larch_lsf,bench_edge_peak_pct,99
larch_lsf,bench_edge_px_per_kcycle,1992
larch_lsf,bench_pixel_latency_max,19
larch_lsf,bench_stall_hold_max,2
larch_lsf,cell_area_um2,1126.83
larch_lsf,core_area_um2,128423
larch_lsf,die_area_um2,130003
larch_lsf,excepted_endpoints,6
larch_lsf,exceptions,16
larch_lsf,hold_slack_ns,0.006047
larch_lsf,max_delays_ns,1
larch_lsf,period_ns,1
larch_lsf,power_mw,274.831
larch_lsf,setup_slack_ns,0.043854
larch_lsf,synth_cells,6268
larch_lsf,timed_endpoints,9295
larch_lsf,wire_length_um,140510
lsf_stripe,bench_bist_cycles,20529
lsf_stripe,bench_cycles,16936
lsf_stripe,bench_edge_peak_pct,99
lsf_stripe,bench_edge_px_per_kcycle,1992
lsf_stripe,bench_pixel_latency_max,19
lsf_stripe,bench_stall_hold_max,2
lsf_stripe,cell_area_um2,5668.72
lsf_stripe,core_area_um2,27565.2
lsf_stripe,die_area_um2,28297.3
lsf_stripe,excepted_endpoints,0
lsf_stripe,exceptions,4
lsf_stripe,hold_slack_ns,0.00957
lsf_stripe,period_ns,1
lsf_stripe,power_mw,67.6554
lsf_stripe,setup_slack_ns,0.039484
lsf_stripe,synth_cells,37068
lsf_stripe,timed_endpoints,35492
lsf_stripe,wire_length_um,323113
