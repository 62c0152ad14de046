name,figure,value
sts_top,bench_cycles,19712
sts_top,bench_sample_accept_permille,1000
sts_top,bench_tx_fill_end_ns,11667
sts_top,bench_tx_fill_start_ns,6639
sts_top,cell_area_um2,837955
sts_top,core_area_um2,2.62272e+06
sts_top,die_area_um2,2.69351e+06
sts_top,excepted_endpoints,19683
sts_top,exceptions,14
sts_top,hold_slack_ns,0.075869
sts_top,max_delays_ns,47.142
sts_top,period_ns,7.142
sts_top,power_mw,50.9678
sts_top,setup_slack_ns,0.724021
sts_top,synth_cells,36488
sts_top,timed_endpoints,44989
sts_top,wire_length_um,2.69615e+06
sts_top_key_clear,bench_cycles,19712
sts_top_key_clear,bench_sample_accept_permille,1000
sts_top_key_clear,bench_tx_fill_end_ns,11667
sts_top_key_clear,bench_tx_fill_start_ns,6639
sts_top_key_clear,cell_area_um2,838441
sts_top_key_clear,core_area_um2,2.62272e+06
sts_top_key_clear,die_area_um2,2.69351e+06
sts_top_key_clear,excepted_endpoints,19683
sts_top_key_clear,exceptions,14
sts_top_key_clear,hold_slack_ns,0.075467
sts_top_key_clear,max_delays_ns,47.142
sts_top_key_clear,period_ns,7.142
sts_top_key_clear,power_mw,50.9842
sts_top_key_clear,setup_slack_ns,0.379872
sts_top_key_clear,synth_cells,36375
sts_top_key_clear,timed_endpoints,44989
sts_top_key_clear,wire_length_um,2.72718e+06
