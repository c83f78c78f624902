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
