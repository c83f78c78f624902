name,figure,value
rinjani_pke,bench_lanes,16
rinjani_pke,bench_workload_cycles,1024
rinjani_pke,bench_workload_end_ns,16296.4
rinjani_pke,bench_workload_spectra,64
rinjani_pke,bench_workload_start_ns,15538.4
rinjani_pke,cell_area_um2,11506.3
rinjani_pke,core_area_um2,29080.2
rinjani_pke,die_area_um2,60862.3
rinjani_pke,excepted_endpoints,2336
rinjani_pke,exceptions,10
rinjani_pke,hold_slack_ns,0.002475
rinjani_pke,max_delays_ns,0.74
rinjani_pke,period_ns,0.7407
rinjani_pke,pixel_rate_gpixel_s,21.6012
rinjani_pke,power_mw,97.6677
rinjani_pke,setup_slack_ns,0.029638
rinjani_pke,spectrum_rate_ratio,1
rinjani_pke,synth_cells,56157
rinjani_pke,timed_endpoints,67708
rinjani_pke,wire_length_um,883039
rinjani_pke_1500,bench_lanes,16
rinjani_pke_1500,bench_workload_cycles,1024
rinjani_pke_1500,bench_workload_end_ns,16215.8
rinjani_pke_1500,bench_workload_spectra,64
rinjani_pke_1500,bench_workload_start_ns,15533.4
rinjani_pke_1500,cell_area_um2,12106.2
rinjani_pke_1500,core_area_um2,29080.2
rinjani_pke_1500,die_area_um2,60862.3
rinjani_pke_1500,excepted_endpoints,2336
rinjani_pke_1500,exceptions,10
rinjani_pke_1500,hold_slack_ns,0.011833
rinjani_pke_1500,max_delays_ns,0.6666
rinjani_pke_1500,period_ns,0.6666
rinjani_pke_1500,pixel_rate_gpixel_s,24.0024
rinjani_pke_1500,power_mw,110.248
rinjani_pke_1500,setup_slack_ns,0.021549
rinjani_pke_1500,spectrum_rate_ratio,1
rinjani_pke_1500,synth_cells,55960
rinjani_pke_1500,timed_endpoints,67784
rinjani_pke_1500,wire_length_um,909467
rinjani_pke_1500_eco1,bench_lanes,16
rinjani_pke_1500_eco1,bench_workload_cycles,1024
rinjani_pke_1500_eco1,bench_workload_end_ns,16215.8
rinjani_pke_1500_eco1,bench_workload_spectra,64
rinjani_pke_1500_eco1,bench_workload_start_ns,15533.4
rinjani_pke_1500_eco1,cell_area_um2,11996.7
rinjani_pke_1500_eco1,core_area_um2,29080.2
rinjani_pke_1500_eco1,die_area_um2,60862.3
rinjani_pke_1500_eco1,excepted_endpoints,2336
rinjani_pke_1500_eco1,exceptions,10
rinjani_pke_1500_eco1,hold_slack_ns,0.011219
rinjani_pke_1500_eco1,max_delays_ns,0.6666
rinjani_pke_1500_eco1,period_ns,0.6666
rinjani_pke_1500_eco1,pixel_rate_gpixel_s,24.0024
rinjani_pke_1500_eco1,power_mw,109.506
rinjani_pke_1500_eco1,setup_slack_ns,0.023146
rinjani_pke_1500_eco1,spectrum_rate_ratio,1
rinjani_pke_1500_eco1,synth_cells,56063
rinjani_pke_1500_eco1,timed_endpoints,67800
rinjani_pke_1500_eco1,wire_length_um,909473
rinjani_pke_eco1,bench_lanes,16
rinjani_pke_eco1,bench_workload_cycles,1024
rinjani_pke_eco1,bench_workload_end_ns,16296.4
rinjani_pke_eco1,bench_workload_spectra,64
rinjani_pke_eco1,bench_workload_start_ns,15538.4
rinjani_pke_eco1,cell_area_um2,11527.5
rinjani_pke_eco1,core_area_um2,29080.2
rinjani_pke_eco1,die_area_um2,60862.3
rinjani_pke_eco1,excepted_endpoints,2336
rinjani_pke_eco1,exceptions,10
rinjani_pke_eco1,hold_slack_ns,0.001725
rinjani_pke_eco1,max_delays_ns,0.74
rinjani_pke_eco1,period_ns,0.7407
rinjani_pke_eco1,pixel_rate_gpixel_s,21.6012
rinjani_pke_eco1,power_mw,97.7064
rinjani_pke_eco1,setup_slack_ns,0.029183
rinjani_pke_eco1,spectrum_rate_ratio,1
rinjani_pke_eco1,synth_cells,55715
rinjani_pke_eco1,timed_endpoints,67764
rinjani_pke_eco1,wire_length_um,886508
rinjani_pke_eco2,bench_lanes,16
rinjani_pke_eco2,bench_workload_cycles,1024
rinjani_pke_eco2,bench_workload_end_ns,16296.4
rinjani_pke_eco2,bench_workload_spectra,64
rinjani_pke_eco2,bench_workload_start_ns,15538.4
rinjani_pke_eco2,cell_area_um2,11714.8
rinjani_pke_eco2,core_area_um2,29080.2
rinjani_pke_eco2,die_area_um2,60862.3
rinjani_pke_eco2,excepted_endpoints,2336
rinjani_pke_eco2,exceptions,10
rinjani_pke_eco2,hold_slack_ns,0.000467
rinjani_pke_eco2,max_delays_ns,0.74
rinjani_pke_eco2,period_ns,0.7407
rinjani_pke_eco2,pixel_rate_gpixel_s,21.6012
rinjani_pke_eco2,power_mw,98.1584
rinjani_pke_eco2,setup_slack_ns,0.026682
rinjani_pke_eco2,spectrum_rate_ratio,1
rinjani_pke_eco2,synth_cells,55715
rinjani_pke_eco2,timed_endpoints,67764
rinjani_pke_eco2,wire_length_um,890541
rinjani_pke_eco3,bench_lanes,16
rinjani_pke_eco3,bench_workload_cycles,1024
rinjani_pke_eco3,bench_workload_end_ns,16296.4
rinjani_pke_eco3,bench_workload_spectra,64
rinjani_pke_eco3,bench_workload_start_ns,15538.4
rinjani_pke_eco3,cell_area_um2,11714.8
rinjani_pke_eco3,core_area_um2,29080.2
rinjani_pke_eco3,die_area_um2,60862.3
rinjani_pke_eco3,excepted_endpoints,2336
rinjani_pke_eco3,exceptions,10
rinjani_pke_eco3,hold_slack_ns,0.000998
rinjani_pke_eco3,max_delays_ns,0.74
rinjani_pke_eco3,period_ns,0.7407
rinjani_pke_eco3,pixel_rate_gpixel_s,21.6012
rinjani_pke_eco3,power_mw,98.1584
rinjani_pke_eco3,setup_slack_ns,0.027212
rinjani_pke_eco3,spectrum_rate_ratio,1
rinjani_pke_eco3,synth_cells,56300
rinjani_pke_eco3,timed_endpoints,67768
rinjani_pke_eco3,wire_length_um,890580
rinjani_pke_eco4,bench_lanes,16
rinjani_pke_eco4,bench_workload_cycles,1024
rinjani_pke_eco4,bench_workload_end_ns,16296.4
rinjani_pke_eco4,bench_workload_spectra,64
rinjani_pke_eco4,bench_workload_start_ns,15538.4
rinjani_pke_eco4,cell_area_um2,11646.9
rinjani_pke_eco4,core_area_um2,29080.2
rinjani_pke_eco4,die_area_um2,60862.3
rinjani_pke_eco4,excepted_endpoints,2336
rinjani_pke_eco4,exceptions,10
rinjani_pke_eco4,hold_slack_ns,0.008958
rinjani_pke_eco4,max_delays_ns,0.74
rinjani_pke_eco4,period_ns,0.7407
rinjani_pke_eco4,pixel_rate_gpixel_s,21.6012
rinjani_pke_eco4,power_mw,97.3032
rinjani_pke_eco4,setup_slack_ns,0.02596
rinjani_pke_eco4,spectrum_rate_ratio,1
rinjani_pke_eco4,synth_cells,55565
rinjani_pke_eco4,timed_endpoints,67784
rinjani_pke_eco4,wire_length_um,899001
rinjani_pke_pair-1.0,bench_lanes,16
rinjani_pke_pair-1.0,bench_workload_cycles,1024
rinjani_pke_pair-1.0,bench_workload_end_ns,20396.4
rinjani_pke_pair-1.0,bench_workload_spectra,128
rinjani_pke_pair-1.0,bench_workload_start_ns,19638.4
rinjani_pke_pair-1.0,cell_area_um2,92.9183
rinjani_pke_pair-1.0,core_area_um2,143206
rinjani_pke_pair-1.0,die_area_um2,143206
rinjani_pke_pair-1.0,excepted_endpoints,0
rinjani_pke_pair-1.0,exceptions,2
rinjani_pke_pair-1.0,hold_slack_ns,0.010299
rinjani_pke_pair-1.0,period_ns,0.7407
rinjani_pke_pair-1.0,power_mw,196.13
rinjani_pke_pair-1.0,setup_slack_ns,0.006732
rinjani_pke_pair-1.0,synth_cells,8
rinjani_pke_pair-1.0,timed_endpoints,2270
rinjani_pke_pair-1.0,wire_length_um,16201.5
rinjani_pke_pair-1.1,bench_lanes,16
rinjani_pke_pair-1.1,bench_workload_cycles,1024
rinjani_pke_pair-1.1,bench_workload_end_ns,20396.4
rinjani_pke_pair-1.1,bench_workload_spectra,128
rinjani_pke_pair-1.1,bench_workload_start_ns,19638.4
rinjani_pke_pair-1.1,cell_area_um2,92.9183
rinjani_pke_pair-1.1,core_area_um2,143206
rinjani_pke_pair-1.1,die_area_um2,143206
rinjani_pke_pair-1.1,excepted_endpoints,0
rinjani_pke_pair-1.1,exceptions,2
rinjani_pke_pair-1.1,hold_slack_ns,0.010299
rinjani_pke_pair-1.1,period_ns,0.7407
rinjani_pke_pair-1.1,power_mw,196.208
rinjani_pke_pair-1.1,setup_slack_ns,0.006453
rinjani_pke_pair-1.1,synth_cells,8
rinjani_pke_pair-1.1,timed_endpoints,2270
rinjani_pke_pair-1.1,wire_length_um,16201.5
rinjani_pke_pair-1.2,bench_lanes,16
rinjani_pke_pair-1.2,bench_workload_cycles,1024
rinjani_pke_pair-1.2,bench_workload_end_ns,20396.4
rinjani_pke_pair-1.2,bench_workload_spectra,128
rinjani_pke_pair-1.2,bench_workload_start_ns,19638.4
rinjani_pke_pair-1.2,cell_area_um2,92.9183
rinjani_pke_pair-1.2,core_area_um2,143206
rinjani_pke_pair-1.2,die_area_um2,143206
rinjani_pke_pair-1.2,excepted_endpoints,0
rinjani_pke_pair-1.2,exceptions,2
rinjani_pke_pair-1.2,hold_slack_ns,0.010299
rinjani_pke_pair-1.2,period_ns,0.7407
rinjani_pke_pair-1.2,power_mw,197.112
rinjani_pke_pair-1.2,setup_slack_ns,0.007501
rinjani_pke_pair-1.2,synth_cells,8
rinjani_pke_pair-1.2,timed_endpoints,2270
rinjani_pke_pair-1.2,wire_length_um,16201.5
rinjani_pke_pair-1.3,bench_lanes,16
rinjani_pke_pair-1.3,bench_workload_cycles,1024
rinjani_pke_pair-1.3,bench_workload_end_ns,20396.4
rinjani_pke_pair-1.3,bench_workload_spectra,128
rinjani_pke_pair-1.3,bench_workload_start_ns,19638.4
rinjani_pke_pair-1.3,cell_area_um2,92.9183
rinjani_pke_pair-1.3,core_area_um2,143206
rinjani_pke_pair-1.3,die_area_um2,143206
rinjani_pke_pair-1.3,excepted_endpoints,0
rinjani_pke_pair-1.3,exceptions,2
rinjani_pke_pair-1.3,hold_slack_ns,0.010299
rinjani_pke_pair-1.3,period_ns,0.7407
rinjani_pke_pair-1.3,power_mw,197.112
rinjani_pke_pair-1.3,setup_slack_ns,0.007501
rinjani_pke_pair-1.3,synth_cells,8
rinjani_pke_pair-1.3,timed_endpoints,2270
rinjani_pke_pair-1.3,wire_length_um,16201.5
rinjani_pke_pair-1.5,bench_lanes,16
rinjani_pke_pair-1.5,bench_workload_cycles,1024
rinjani_pke_pair-1.5,bench_workload_end_ns,20396.4
rinjani_pke_pair-1.5,bench_workload_spectra,128
rinjani_pke_pair-1.5,bench_workload_start_ns,19638.4
rinjani_pke_pair-1.5,cell_area_um2,92.9183
rinjani_pke_pair-1.5,core_area_um2,143206
rinjani_pke_pair-1.5,die_area_um2,143206
rinjani_pke_pair-1.5,excepted_endpoints,0
rinjani_pke_pair-1.5,exceptions,2
rinjani_pke_pair-1.5,hold_slack_ns,0.010776
rinjani_pke_pair-1.5,period_ns,0.7407
rinjani_pke_pair-1.5,power_mw,195.404
rinjani_pke_pair-1.5,setup_slack_ns,0.021239
rinjani_pke_pair-1.5,synth_cells,8
rinjani_pke_pair-1.5,timed_endpoints,2270
rinjani_pke_pair-1.5,wire_length_um,16201.5
rinjani_pke_pair_1500,bench_lanes,16
rinjani_pke_pair_1500,bench_workload_cycles,1024
rinjani_pke_pair_1500,bench_workload_end_ns,20315.8
rinjani_pke_pair_1500,bench_workload_spectra,128
rinjani_pke_pair_1500,bench_workload_start_ns,19633.5
rinjani_pke_pair_1500,cell_area_um2,90.3814
rinjani_pke_pair_1500,core_area_um2,143206
rinjani_pke_pair_1500,die_area_um2,143206
rinjani_pke_pair_1500,excepted_endpoints,0
rinjani_pke_pair_1500,exceptions,2
rinjani_pke_pair_1500,hold_slack_ns,0.011253
rinjani_pke_pair_1500,period_ns,0.6666
rinjani_pke_pair_1500,power_mw,221.333
rinjani_pke_pair_1500,setup_slack_ns,0.007823
rinjani_pke_pair_1500,synth_cells,8
rinjani_pke_pair_1500,timed_endpoints,2270
rinjani_pke_pair_1500,wire_length_um,16213.4
