name,figure,value
sts_top,bench_cycles,19699
sts_top,bench_sample_accept_permille,1000
sts_top,bench_tx_fill_end_ns,11896
sts_top,bench_tx_fill_start_ns,6868
sts_top,cell_area_um2,840356
sts_top,core_area_um2,2.22427e+06
sts_top,die_area_um2,2.28958e+06
sts_top,excepted_endpoints,24717
sts_top,exceptions,14
sts_top,hold_slack_ns,0.101148
sts_top,max_delays_ns,47.142
sts_top,period_ns,7.142
sts_top,power_mw,50.0789
sts_top,setup_slack_ns,1.01756
sts_top,synth_cells,36125
sts_top,timed_endpoints,46072
sts_top,wire_length_um,2.54584e+06
sts_top_160,bench_cycles,22452
sts_top_160,bench_sample_accept_permille,1000
sts_top_160,bench_tx_fill_end_ns,10485
sts_top_160,bench_tx_fill_start_ns,6060
sts_top_160,cell_area_um2,840356
sts_top_160,core_area_um2,2.22427e+06
sts_top_160,die_area_um2,2.28958e+06
sts_top_160,excepted_endpoints,24717
sts_top_160,exceptions,14
sts_top_160,hold_slack_ns,0.101148
sts_top_160,max_delays_ns,46.25
sts_top_160,period_ns,6.25
sts_top_160,power_mw,50.8358
sts_top_160,setup_slack_ns,0.125562
sts_top_160,synth_cells,36125
sts_top_160,timed_endpoints,46072
sts_top_160,wire_length_um,2.54584e+06
sts_top_clamp_hold,bench_cycles,19712
sts_top_clamp_hold,bench_sample_accept_permille,1000
sts_top_clamp_hold,bench_tx_fill_end_ns,11667
sts_top_clamp_hold,bench_tx_fill_start_ns,6639
sts_top_clamp_hold,cell_area_um2,847601
sts_top_clamp_hold,core_area_um2,2.62272e+06
sts_top_clamp_hold,die_area_um2,2.69351e+06
sts_top_clamp_hold,excepted_endpoints,24933
sts_top_clamp_hold,exceptions,14
sts_top_clamp_hold,hold_slack_ns,0.100421
sts_top_clamp_hold,max_delays_ns,47.142
sts_top_clamp_hold,period_ns,7.142
sts_top_clamp_hold,power_mw,50.8185
sts_top_clamp_hold,setup_slack_ns,1.0844
sts_top_clamp_hold,synth_cells,36323
sts_top_clamp_hold,timed_endpoints,46432
sts_top_clamp_hold,wire_length_um,2.74596e+06
sts_top_clamp_hold_160,bench_cycles,22463
sts_top_clamp_hold_160,bench_sample_accept_permille,1000
sts_top_clamp_hold_160,bench_tx_fill_end_ns,10273
sts_top_clamp_hold_160,bench_tx_fill_start_ns,5867
sts_top_clamp_hold_160,cell_area_um2,847601
sts_top_clamp_hold_160,core_area_um2,2.62272e+06
sts_top_clamp_hold_160,die_area_um2,2.69351e+06
sts_top_clamp_hold_160,excepted_endpoints,24933
sts_top_clamp_hold_160,exceptions,14
sts_top_clamp_hold_160,hold_slack_ns,0.100421
sts_top_clamp_hold_160,max_delays_ns,46.25
sts_top_clamp_hold_160,period_ns,6.25
sts_top_clamp_hold_160,power_mw,51.4782
sts_top_clamp_hold_160,setup_slack_ns,0.192396
sts_top_clamp_hold_160,synth_cells,36323
sts_top_clamp_hold_160,timed_endpoints,46432
sts_top_clamp_hold_160,wire_length_um,2.74596e+06
