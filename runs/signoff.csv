name,figure,value
kediri_doa,bench_detection_cycles,3179
kediri_doa,bench_full_load_end_ns,714932
kediri_doa,bench_full_load_start_ns,368167
kediri_doa,bench_idle_end_ns,473629
kediri_doa,bench_idle_start_ns,328194
kediri_doa,bench_lanes,3
kediri_doa,bench_latency_cycles,5510
kediri_doa,bench_mbist_cycles,2572
kediri_doa,bench_quarter_end_ns,785598
kediri_doa,bench_quarter_start_ns,415715
kediri_doa,cell_area_um2,961948
kediri_doa,core_area_um2,3.24874e+06
kediri_doa,die_area_um2,3.42768e+06
kediri_doa,excepted_endpoints,7476
kediri_doa,exceptions,43
kediri_doa,hold_slack_ns,0.090271
kediri_doa,lane_detection_cycles,2384.25
kediri_doa,max_delays_ns,7
kediri_doa,period_ns,7.272
kediri_doa,power_mw,57.1957
kediri_doa,setup_slack_ns,0.506664
kediri_doa,synth_cells,43407
kediri_doa,timed_endpoints,56755
kediri_doa,wire_length_um,3.34585e+06
kediri_doa_150,bench_detection_cycles,3179
kediri_doa_150,bench_full_load_end_ns,642856
kediri_doa_150,bench_full_load_start_ns,324987
kediri_doa_150,bench_idle_end_ns,421688
kediri_doa_150,bench_idle_start_ns,288374
kediri_doa_150,bench_lanes,3
kediri_doa_150,bench_latency_cycles,5510
kediri_doa_150,bench_mbist_cycles,2572
kediri_doa_150,bench_quarter_end_ns,707640
kediri_doa_150,bench_quarter_start_ns,368580
kediri_doa_150,cell_area_um2,977000
kediri_doa_150,core_area_um2,3.24874e+06
kediri_doa_150,detection_time_ns,21191.2
kediri_doa_150,die_area_um2,3.42768e+06
kediri_doa_150,excepted_endpoints,5528
kediri_doa_150,exceptions,38
kediri_doa_150,hold_slack_ns,0.091439
kediri_doa_150,lane_detection_cycles,2384.25
kediri_doa_150,max_delays_ns,6.6
kediri_doa_150,period_ns,6.666
kediri_doa_150,power_mw,65.5597
kediri_doa_150,setup_slack_ns,0.223787
kediri_doa_150,synth_cells,43974
kediri_doa_150,timed_endpoints,54275
kediri_doa_150,wire_length_um,3.61867e+06
kediri_doa_eco1,bench_detection_cycles,3179
kediri_doa_eco1,bench_full_load_end_ns,715092
kediri_doa_eco1,bench_full_load_start_ns,368327
kediri_doa_eco1,bench_idle_end_ns,473789
kediri_doa_eco1,bench_idle_start_ns,328354
kediri_doa_eco1,bench_lanes,3
kediri_doa_eco1,bench_latency_cycles,5510
kediri_doa_eco1,bench_mbist_cycles,2572
kediri_doa_eco1,bench_quarter_end_ns,785758
kediri_doa_eco1,bench_quarter_start_ns,415875
kediri_doa_eco1,cell_area_um2,962844
kediri_doa_eco1,core_area_um2,3.24874e+06
kediri_doa_eco1,die_area_um2,3.42768e+06
kediri_doa_eco1,excepted_endpoints,7514
kediri_doa_eco1,exceptions,43
kediri_doa_eco1,hold_slack_ns,0.090271
kediri_doa_eco1,lane_detection_cycles,2384.25
kediri_doa_eco1,max_delays_ns,7
kediri_doa_eco1,period_ns,7.272
kediri_doa_eco1,power_mw,57.2323
kediri_doa_eco1,setup_slack_ns,0.212354
kediri_doa_eco1,synth_cells,43430
kediri_doa_eco1,timed_endpoints,56818
kediri_doa_eco1,wire_length_um,3.40349e+06
kediri_doa_lp,bench_detection_cycles,3179
kediri_doa_lp,bench_full_load_end_ns,715092
kediri_doa_lp,bench_full_load_start_ns,368327
kediri_doa_lp,bench_idle_end_ns,473789
kediri_doa_lp,bench_idle_start_ns,328354
kediri_doa_lp,bench_lanes,3
kediri_doa_lp,bench_latency_cycles,5510
kediri_doa_lp,bench_mbist_cycles,2572
kediri_doa_lp,bench_quarter_end_ns,785758
kediri_doa_lp,bench_quarter_start_ns,415875
kediri_doa_lp,cell_area_um2,920073
kediri_doa_lp,core_area_um2,3.24874e+06
kediri_doa_lp,die_area_um2,3.42768e+06
kediri_doa_lp,excepted_endpoints,5534
kediri_doa_lp,exceptions,38
kediri_doa_lp,hold_slack_ns,0.088787
kediri_doa_lp,lane_detection_cycles,2384.25
kediri_doa_lp,max_delays_ns,7
kediri_doa_lp,period_ns,7.272
kediri_doa_lp,power_mw,47.3667
kediri_doa_lp,setup_slack_ns,0.409059
kediri_doa_lp,synth_cells,43181
kediri_doa_lp,timed_endpoints,54308
kediri_doa_lp,wire_length_um,3.38307e+06
