name,figure,value
twm,bench_admit_per_cycle,0.9801
twm,bench_cycles,44120
twm,bench_release_per_cycle,0.9904
twm,cell_area_um2,6348.89
twm,core_area_um2,16853.9
twm,die_area_um2,17454.6
twm,excepted_endpoints,5042
twm,exceptions,10
twm,hold_slack_ns,0.009839
twm,max_delays_ns,1
twm,period_ns,1.111
twm,power_mw,98.6583
twm,setup_slack_ns,0.004588
twm,synth_cells,31318
twm,timed_endpoints,38871
twm,wire_length_um,301869
