name,figure,value
twm,bench_admit_per_cycle,0.9801
twm,bench_cycles,44120
twm,bench_release_per_cycle,0.9904
twm,cell_area_um2,6340.61
twm,core_area_um2,16853.9
twm,die_area_um2,17454.6
twm,excepted_endpoints,322
twm,exceptions,11
twm,hold_slack_ns,0.010091
twm,max_delays_ns,1
twm,period_ns,1.111
twm,power_mw,98.7335
twm,setup_slack_ns,0.049829
twm,synth_cells,32122
twm,timed_endpoints,38697
twm,wire_length_um,313296
twm_1g,bench_admit_per_cycle,0.978
twm_1g,bench_cycles,45109
twm_1g,bench_release_per_cycle,0.9885
twm_1g,cell_area_um2,6354.18
twm_1g,core_area_um2,16853.9
twm_1g,die_area_um2,17454.6
twm_1g,excepted_endpoints,322
twm_1g,exceptions,11
twm_1g,hold_slack_ns,0.010504
twm_1g,max_delays_ns,1
twm_1g,period_ns,1
twm_1g,power_mw,105.955
twm_1g,setup_slack_ns,0.035461
twm_1g,synth_cells,30854
twm_1g,timed_endpoints,38697
twm_1g,wire_length_um,304820
twm_compact,bench_admit_per_cycle,0.9801
twm_compact,bench_cycles,44120
twm_compact,bench_release_per_cycle,0.9904
twm_compact,cell_area_um2,6302.6
twm_compact,core_area_um2,14283.3
twm_compact,die_area_um2,14836.8
twm_compact,excepted_endpoints,322
twm_compact,exceptions,11
twm_compact,hold_slack_ns,0.009917
twm_compact,max_delays_ns,1
twm_compact,period_ns,1.111
twm_compact,power_mw,98.4081
twm_compact,setup_slack_ns,0.038666
twm_compact,synth_cells,32122
twm_compact,timed_endpoints,38697
twm_compact,wire_length_um,291625
twm_eco,bench_admit_per_cycle,0.9801
twm_eco,bench_cycles,44120
twm_eco,bench_release_per_cycle,0.9904
twm_eco,cell_area_um2,6356.63
twm_eco,core_area_um2,16853.9
twm_eco,die_area_um2,17454.6
twm_eco,excepted_endpoints,324
twm_eco,exceptions,11
twm_eco,hold_slack_ns,0.010095
twm_eco,max_delays_ns,1
twm_eco,period_ns,1.111
twm_eco,power_mw,98.7482
twm_eco,setup_slack_ns,0.028687
twm_eco,synth_cells,32489
twm_eco,timed_endpoints,38726
twm_eco,wire_length_um,315375
twm_lp,bench_admit_per_cycle,0.9801
twm_lp,bench_cycles,44120
twm_lp,bench_release_per_cycle,0.9904
twm_lp,cell_area_um2,6496.29
twm_lp,core_area_um2,16853.9
twm_lp,die_area_um2,17454.6
twm_lp,excepted_endpoints,322
twm_lp,exceptions,11
twm_lp,hold_slack_ns,0.007706
twm_lp,max_delays_ns,1
twm_lp,period_ns,1.111
twm_lp,power_mw,55.8721
twm_lp,setup_slack_ns,0.05502
twm_lp,synth_cells,32345
twm_lp,timed_endpoints,38919
twm_lp,wire_length_um,325099
twm_lp_eco,bench_admit_per_cycle,0.9801
twm_lp_eco,bench_cycles,44120
twm_lp_eco,bench_release_per_cycle,0.9904
twm_lp_eco,cell_area_um2,6496.29
twm_lp_eco,core_area_um2,16853.9
twm_lp_eco,die_area_um2,17454.6
twm_lp_eco,excepted_endpoints,322
twm_lp_eco,exceptions,11
twm_lp_eco,hold_slack_ns,0.007706
twm_lp_eco,max_delays_ns,1
twm_lp_eco,period_ns,1.111
twm_lp_eco,power_mw,55.8786
twm_lp_eco,setup_slack_ns,0.054999
twm_lp_eco,synth_cells,31239
twm_lp_eco,timed_endpoints,38933
twm_lp_eco,wire_length_um,332370
twm_rf64,bench_admit_per_cycle,0.9801
twm_rf64,bench_cycles,44120
twm_rf64,bench_release_per_cycle,0.9904
twm_rf64,cell_area_um2,6552.89
twm_rf64,core_area_um2,20721.8
twm_rf64,die_area_um2,21387.3
twm_rf64,excepted_endpoints,322
twm_rf64,exceptions,11
twm_rf64,hold_slack_ns,0.010571
twm_rf64,max_delays_ns,1
twm_rf64,period_ns,1.111
twm_rf64,power_mw,87.3723
twm_rf64,setup_slack_ns,0.060721
twm_rf64,synth_cells,32585
twm_rf64,timed_endpoints,40823
twm_rf64,wire_length_um,356923
twm_rf64_eco,bench_admit_per_cycle,0.9801
twm_rf64_eco,bench_cycles,44120
twm_rf64_eco,bench_release_per_cycle,0.9904
twm_rf64_eco,cell_area_um2,6552.89
twm_rf64_eco,core_area_um2,20721.8
twm_rf64_eco,die_area_um2,21387.3
twm_rf64_eco,excepted_endpoints,322
twm_rf64_eco,exceptions,11
twm_rf64_eco,hold_slack_ns,0.010627
twm_rf64_eco,max_delays_ns,1
twm_rf64_eco,period_ns,1.111
twm_rf64_eco,power_mw,87.3793
twm_rf64_eco,setup_slack_ns,0.057806
twm_rf64_eco,synth_cells,32742
twm_rf64_eco,timed_endpoints,40837
twm_rf64_eco,wire_length_um,363283
