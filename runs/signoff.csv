name,figure,value
karaka_sinc,bench_cycles,14286
karaka_sinc,bench_points_per_cycle,4
karaka_sinc,bench_steady_end_ns,15255.9
karaka_sinc,bench_steady_start_ns,6925.9
karaka_sinc,cell_area_um2,6911.55
karaka_sinc,core_area_um2,34518
karaka_sinc,die_area_um2,36186.4
karaka_sinc,excepted_endpoints,2212
karaka_sinc,exceptions,44
karaka_sinc,hold_slack_ns,0.008004
karaka_sinc,max_delays_ns,0.833
karaka_sinc,period_ns,0.833
karaka_sinc,power_mw,83.7933
karaka_sinc,setup_slack_ns,0.024005
karaka_sinc,synth_cells,39880
karaka_sinc,timed_endpoints,43952
karaka_sinc,wire_length_um,292434
karaka_sinc_g133,bench_cycles,14293
karaka_sinc_g133,bench_points_per_cycle,4
karaka_sinc_g133,bench_steady_end_ns,14236.8
karaka_sinc_g133,bench_steady_start_ns,6736.8
karaka_sinc_g133,cell_area_um2,6885.49
karaka_sinc_g133,core_area_um2,34518
karaka_sinc_g133,die_area_um2,36186.4
karaka_sinc_g133,excepted_endpoints,2212
karaka_sinc_g133,exceptions,44
karaka_sinc_g133,hold_slack_ns,0.006987
karaka_sinc_g133,max_delays_ns,0.75
karaka_sinc_g133,period_ns,0.75
karaka_sinc_g133,power_mw,88.1981
karaka_sinc_g133,setup_slack_ns,0.020276
karaka_sinc_g133,synth_cells,39880
karaka_sinc_g133,timed_endpoints,43952
karaka_sinc_g133,wire_length_um,292448
