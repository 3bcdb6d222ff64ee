name,figure,value
harq_combiner,bench_frame_msps,836.2
harq_combiner,bench_peak_msps,848.1
harq_combiner,cell_area_um2,567158
harq_combiner,core_area_um2,1.49272e+06
harq_combiner,die_area_um2,4.93306e+06
harq_combiner,excepted_endpoints,12264
harq_combiner,exceptions,13
harq_combiner,hold_slack_ns,0.092067
harq_combiner,max_delays_ns,9.433
harq_combiner,period_ns,9.433
harq_combiner,power_mw,35.8402
harq_combiner,setup_slack_ns,0.74046
harq_combiner,synth_cells,24369
harq_combiner,timed_endpoints,29180
harq_combiner,wire_length_um,2.23031e+06
harq_combiner_a1,bench_frame_msps,836.2
harq_combiner_a1,bench_peak_msps,848.1
harq_combiner_a1,cell_area_um2,567158
harq_combiner_a1,core_area_um2,1.49272e+06
harq_combiner_a1,die_area_um2,4.93306e+06
harq_combiner_a1,excepted_endpoints,12264
harq_combiner_a1,exceptions,13
harq_combiner_a1,hold_slack_ns,0.09234
harq_combiner_a1,max_delays_ns,9.433
harq_combiner_a1,period_ns,9.433
harq_combiner_a1,power_mw,35.8787
harq_combiner_a1,setup_slack_ns,0.740524
harq_combiner_a1,synth_cells,24349
harq_combiner_a1,timed_endpoints,29196
harq_combiner_a1,wire_length_um,2.23869e+06
harq_combiner_compact,bench_frame_msps,836.2
harq_combiner_compact,bench_peak_msps,848.1
harq_combiner_compact,cell_area_um2,569702
harq_combiner_compact,core_area_um2,1.49272e+06
harq_combiner_compact,die_area_um2,3.29935e+06
harq_combiner_compact,excepted_endpoints,12264
harq_combiner_compact,exceptions,13
harq_combiner_compact,hold_slack_ns,0.08211
harq_combiner_compact,max_delays_ns,9.433
harq_combiner_compact,period_ns,9.433
harq_combiner_compact,power_mw,36.3256
harq_combiner_compact,setup_slack_ns,0.90606
harq_combiner_compact,synth_cells,24369
harq_combiner_compact,timed_endpoints,29172
harq_combiner_compact,wire_length_um,2.19845e+06
harq_combiner_compact_a1,bench_frame_msps,836.2
harq_combiner_compact_a1,bench_peak_msps,848.1
harq_combiner_compact_a1,cell_area_um2,569702
harq_combiner_compact_a1,core_area_um2,1.49272e+06
harq_combiner_compact_a1,die_area_um2,3.29935e+06
harq_combiner_compact_a1,excepted_endpoints,12264
harq_combiner_compact_a1,exceptions,13
harq_combiner_compact_a1,hold_slack_ns,0.082013
harq_combiner_compact_a1,max_delays_ns,9.433
harq_combiner_compact_a1,period_ns,9.433
harq_combiner_compact_a1,power_mw,36.367
harq_combiner_compact_a1,setup_slack_ns,0.906059
harq_combiner_compact_a1,synth_cells,24349
harq_combiner_compact_a1,timed_endpoints,29188
harq_combiner_compact_a1,wire_length_um,2.20647e+06
harq_combiner_compact_eco1,bench_frame_msps,836.2
harq_combiner_compact_eco1,bench_peak_msps,848.1
harq_combiner_compact_eco1,cell_area_um2,569702
harq_combiner_compact_eco1,core_area_um2,1.49272e+06
harq_combiner_compact_eco1,die_area_um2,3.29935e+06
harq_combiner_compact_eco1,excepted_endpoints,12264
harq_combiner_compact_eco1,exceptions,13
harq_combiner_compact_eco1,hold_slack_ns,0.082112
harq_combiner_compact_eco1,max_delays_ns,9.433
harq_combiner_compact_eco1,period_ns,9.433
harq_combiner_compact_eco1,power_mw,36.3303
harq_combiner_compact_eco1,setup_slack_ns,0.90606
harq_combiner_compact_eco1,synth_cells,24359
harq_combiner_compact_eco1,timed_endpoints,29172
harq_combiner_compact_eco1,wire_length_um,2.19885e+06
harq_combiner_eco1,bench_frame_msps,836.2
harq_combiner_eco1,bench_peak_msps,848.1
harq_combiner_eco1,cell_area_um2,567158
harq_combiner_eco1,core_area_um2,1.49272e+06
harq_combiner_eco1,die_area_um2,4.93306e+06
harq_combiner_eco1,excepted_endpoints,12264
harq_combiner_eco1,exceptions,13
harq_combiner_eco1,hold_slack_ns,0.092067
harq_combiner_eco1,max_delays_ns,9.433
harq_combiner_eco1,period_ns,9.433
harq_combiner_eco1,power_mw,35.8454
harq_combiner_eco1,setup_slack_ns,0.74046
harq_combiner_eco1,synth_cells,24359
harq_combiner_eco1,timed_endpoints,29180
harq_combiner_eco1,wire_length_um,2.23065e+06
harq_combiner_g125,bench_frame_msps,985.7
harq_combiner_g125,bench_peak_msps,1000
harq_combiner_g125,cell_area_um2,575114
harq_combiner_g125,core_area_um2,1.49272e+06
harq_combiner_g125,die_area_um2,4.93306e+06
harq_combiner_g125,excepted_endpoints,12264
harq_combiner_g125,exceptions,13
harq_combiner_g125,hold_slack_ns,0.062774
harq_combiner_g125,max_delays_ns,8
harq_combiner_g125,period_ns,8
harq_combiner_g125,power_mw,42.0132
harq_combiner_g125,setup_slack_ns,0.614222
harq_combiner_g125,synth_cells,24271
harq_combiner_g125,timed_endpoints,29172
harq_combiner_g125,wire_length_um,2.25226e+06
harq_combiner_g125_a1,bench_frame_msps,985.7
harq_combiner_g125_a1,bench_peak_msps,1000
harq_combiner_g125_a1,cell_area_um2,575114
harq_combiner_g125_a1,core_area_um2,1.49272e+06
harq_combiner_g125_a1,die_area_um2,4.93306e+06
harq_combiner_g125_a1,excepted_endpoints,12264
harq_combiner_g125_a1,exceptions,13
harq_combiner_g125_a1,hold_slack_ns,0.062945
harq_combiner_g125_a1,max_delays_ns,8
harq_combiner_g125_a1,period_ns,8
harq_combiner_g125_a1,power_mw,42.0606
harq_combiner_g125_a1,setup_slack_ns,0.614326
harq_combiner_g125_a1,synth_cells,24295
harq_combiner_g125_a1,timed_endpoints,29188
harq_combiner_g125_a1,wire_length_um,2.26044e+06
harq_combiner_g125_eco1,bench_frame_msps,985.7
harq_combiner_g125_eco1,bench_peak_msps,1000
harq_combiner_g125_eco1,cell_area_um2,575114
harq_combiner_g125_eco1,core_area_um2,1.49272e+06
harq_combiner_g125_eco1,die_area_um2,4.93306e+06
harq_combiner_g125_eco1,excepted_endpoints,12264
harq_combiner_g125_eco1,exceptions,13
harq_combiner_g125_eco1,hold_slack_ns,0.062774
harq_combiner_g125_eco1,max_delays_ns,8
harq_combiner_g125_eco1,period_ns,8
harq_combiner_g125_eco1,power_mw,42.018
harq_combiner_g125_eco1,setup_slack_ns,0.614222
harq_combiner_g125_eco1,synth_cells,24367
harq_combiner_g125_eco1,timed_endpoints,29172
harq_combiner_g125_eco1,wire_length_um,2.25244e+06
harq_combiner_lp,bench_frame_msps,836.2
harq_combiner_lp,bench_peak_msps,848.1
harq_combiner_lp,cell_area_um2,557638
harq_combiner_lp,core_area_um2,1.49272e+06
harq_combiner_lp,die_area_um2,4.93306e+06
harq_combiner_lp,excepted_endpoints,12264
harq_combiner_lp,exceptions,13
harq_combiner_lp,hold_slack_ns,0.100473
harq_combiner_lp,max_delays_ns,9.433
harq_combiner_lp,period_ns,9.433
harq_combiner_lp,power_mw,33.6743
harq_combiner_lp,setup_slack_ns,1.26754
harq_combiner_lp,synth_cells,24505
harq_combiner_lp,timed_endpoints,29220
harq_combiner_lp,wire_length_um,2.18212e+06
harq_combiner_m512,bench_frame_msps,836.2
harq_combiner_m512,bench_peak_msps,848.1
harq_combiner_m512,cell_area_um2,588140
harq_combiner_m512,core_area_um2,2.23128e+06
harq_combiner_m512,die_area_um2,5.48776e+06
harq_combiner_m512,excepted_endpoints,12264
harq_combiner_m512,exceptions,13
harq_combiner_m512,hold_slack_ns,0.07554
harq_combiner_m512,max_delays_ns,9.433
harq_combiner_m512,period_ns,9.433
harq_combiner_m512,power_mw,32.0683
harq_combiner_m512,power_without_macros_mw,28.661
harq_combiner_m512,setup_slack_ns,0.155755
harq_combiner_m512,synth_cells,25108
harq_combiner_m512,timed_endpoints,30186
harq_combiner_m512,wire_length_um,2.85405e+06
