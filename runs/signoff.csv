name,figure,value
turmeric,bench_cycles,5284
turmeric,bench_decisions_per_cycle,14
turmeric,bench_steady_end_ns,3637
turmeric,bench_steady_start_ns,1393
turmeric,bench_subdecoders,16
turmeric,cell_area_um2,14670.6
turmeric,core_area_um2,37922.6
turmeric,decisions_per_subdecoder,0.875
turmeric,die_area_um2,39725.8
turmeric,excepted_endpoints,253
turmeric,exceptions,12
turmeric,hold_slack_ns,0.006757
turmeric,max_delays_ns,1
turmeric,period_ns,1
turmeric,power_mw,115.763
turmeric,setup_slack_ns,0.008006
turmeric,synth_cells,101467
turmeric,timed_endpoints,69284
turmeric,wire_length_um,743382
