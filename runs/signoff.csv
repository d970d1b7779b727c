name,figure,value
dde_partition,bench_lanes,8
dde_partition,bench_results_per_kcycle,1000
dde_partition,cell_area_um2,398141
dde_partition,core_area_um2,1.28243e+06
dde_partition,die_area_um2,1.33534e+06
dde_partition,excepted_endpoints,0
dde_partition,exceptions,5
dde_partition,hold_slack_ns,0.096138
dde_partition,period_ns,7.518
dde_partition,power_mw,20.833
dde_partition,setup_slack_ns,1.00997
dde_partition,synth_cells,17862
dde_partition,timed_endpoints,15313
dde_partition,wire_length_um,1.72167e+06
dde_partition_150,bench_lanes,8
dde_partition_150,bench_masked_results_per_kcycle,1000
dde_partition_150,bench_results_per_kcycle,1000
dde_partition_150,cell_area_um2,399754
dde_partition_150,core_area_um2,1.27638e+06
dde_partition_150,die_area_um2,1.32921e+06
dde_partition_150,excepted_endpoints,0
dde_partition_150,exceptions,5
dde_partition_150,hold_slack_ns,0.076998
dde_partition_150,period_ns,6.666
dde_partition_150,power_mw,19.7379
dde_partition_150,setup_slack_ns,0.379122
dde_partition_150,synth_cells,17789
dde_partition_150,timed_endpoints,15313
dde_partition_150,wire_length_um,1.70792e+06
dde_partition_compact,bench_lanes,8
dde_partition_compact,bench_masked_results_per_kcycle,1000
dde_partition_compact,bench_results_per_kcycle,1000
dde_partition_compact,cell_area_um2,410223
dde_partition_compact,core_area_um2,1.04651e+06
dde_partition_compact,die_area_um2,1.09645e+06
dde_partition_compact,excepted_endpoints,0
dde_partition_compact,exceptions,5
dde_partition_compact,hold_slack_ns,0.08294
dde_partition_compact,period_ns,6.666
dde_partition_compact,power_mw,20.6025
dde_partition_compact,results_per_kcycle_per_lane,125
dde_partition_compact,setup_slack_ns,0.576443
dde_partition_compact,synth_cells,17789
dde_partition_compact,timed_endpoints,15413
dde_partition_compact,wire_length_um,1.60789e+06
dde_partition_lowpower,bench_lanes,8
dde_partition_lowpower,bench_masked_results_per_kcycle,1000
dde_partition_lowpower,bench_results_per_kcycle,1000
dde_partition_lowpower,cell_area_um2,410343
dde_partition_lowpower,core_area_um2,1.04651e+06
dde_partition_lowpower,die_area_um2,1.09645e+06
dde_partition_lowpower,excepted_endpoints,0
dde_partition_lowpower,exceptions,5
dde_partition_lowpower,hold_slack_ns,0.085222
dde_partition_lowpower,period_ns,6.666
dde_partition_lowpower,power_mw,19.746
dde_partition_lowpower,results_per_kcycle_per_lane,125
dde_partition_lowpower,setup_slack_ns,0.558341
dde_partition_lowpower,synth_cells,18137
dde_partition_lowpower,timed_endpoints,15423
dde_partition_lowpower,wire_length_um,1.55152e+06
dde_partition_spare,bench_lanes,8
dde_partition_spare,bench_masked_results_per_kcycle,1000
dde_partition_spare,bench_results_per_kcycle,1000
dde_partition_spare,cell_area_um2,416338
dde_partition_spare,core_area_um2,1.27638e+06
dde_partition_spare,die_area_um2,1.32921e+06
dde_partition_spare,excepted_endpoints,0
dde_partition_spare,exceptions,5
dde_partition_spare,hold_slack_ns,0.081617
dde_partition_spare,period_ns,6.666
dde_partition_spare,power_mw,20.8269
dde_partition_spare,setup_slack_ns,0.364558
dde_partition_spare,synth_cells,17789
dde_partition_spare,timed_endpoints,15441
dde_partition_spare,wire_length_um,1.81643e+06
dde_top,bench_lanes,8
dde_top,bench_results_per_kcycle,1000
dde_top,cell_area_um2,199646
dde_top,core_area_um2,7.53103e+06
dde_top,die_area_um2,7.66139e+06
dde_top,excepted_endpoints,392
dde_top,exceptions,16
dde_top,hold_slack_ns,0.108368
dde_top,max_delays_ns,7.5
dde_top,period_ns,7.518
dde_top,power_mw,100.847
dde_top,results_per_kcycle_per_lane,125
dde_top,setup_slack_ns,0.251757
dde_top,synth_cells,3223
dde_top,timed_endpoints,10086
dde_top,wire_length_um,2.64848e+06
dde_top_150,bench_lanes,8
dde_top_150,bench_masked_results_per_kcycle,1000
dde_top_150,bench_results_per_kcycle,1000
dde_top_150,cell_area_um2,196908
dde_top_150,core_area_um2,7.5001e+06
dde_top_150,die_area_um2,7.6303e+06
dde_top_150,excepted_endpoints,400
dde_top_150,exceptions,16
dde_top_150,hold_slack_ns,0.099929
dde_top_150,masked_results_per_kcycle_per_lane,125
dde_top_150,max_delays_ns,6.666
dde_top_150,period_ns,6.666
dde_top_150,power_mw,95.5047
dde_top_150,results_per_kcycle_per_lane,125
dde_top_150,setup_slack_ns,0.174031
dde_top_150,synth_cells,3426
dde_top_150,timed_endpoints,10091
dde_top_150,wire_length_um,2.68643e+06
dde_top_compact,bench_lanes,8
dde_top_compact,bench_masked_results_per_kcycle,1000
dde_top_compact,bench_results_per_kcycle,1000
dde_top_compact,cell_area_um2,237784
dde_top_compact,core_area_um2,6.32483e+06
dde_top_compact,die_area_um2,6.44924e+06
dde_top_compact,excepted_endpoints,428
dde_top_compact,exceptions,16
dde_top_compact,hold_slack_ns,0.006471
dde_top_compact,masked_results_per_kcycle_per_lane,125
dde_top_compact,max_delays_ns,6.666
dde_top_compact,period_ns,6.666
dde_top_compact,power_mw,103.01
dde_top_compact,results_per_kcycle_per_lane,125
dde_top_compact,setup_slack_ns,0.275937
dde_top_compact,synth_cells,3405
dde_top_compact,timed_endpoints,10472
dde_top_compact,wire_length_um,2.94719e+06
dde_top_excise,bench_lanes,8
dde_top_excise,bench_masked_results_per_kcycle,1000
dde_top_excise,bench_results_per_kcycle,1000
dde_top_excise,cell_area_um2,205481
dde_top_excise,core_area_um2,7.53103e+06
dde_top_excise,die_area_um2,7.66139e+06
dde_top_excise,excepted_endpoints,400
dde_top_excise,exceptions,16
dde_top_excise,hold_slack_ns,0.10857
dde_top_excise,masked_results_per_kcycle_per_lane,125
dde_top_excise,max_delays_ns,7.5
dde_top_excise,period_ns,7.518
dde_top_excise,power_mw,100.569
dde_top_excise,results_per_kcycle_per_lane,125
dde_top_excise,setup_slack_ns,0.20843
dde_top_excise,synth_cells,3385
dde_top_excise,timed_endpoints,10091
dde_top_excise,wire_length_um,2.67265e+06
dde_top_faults,bench_lanes,8
dde_top_faults,bench_masked_results_per_kcycle,1000
dde_top_faults,bench_results_per_kcycle,1000
dde_top_faults,cell_area_um2,249685
dde_top_faults,core_area_um2,7.5001e+06
dde_top_faults,die_area_um2,7.6303e+06
dde_top_faults,excepted_endpoints,428
dde_top_faults,exceptions,16
dde_top_faults,hold_slack_ns,0.079947
dde_top_faults,masked_results_per_kcycle_per_lane,125
dde_top_faults,max_delays_ns,6.666
dde_top_faults,period_ns,6.666
dde_top_faults,power_mw,104.261
dde_top_faults,results_per_kcycle_per_lane,125
dde_top_faults,setup_slack_ns,0.127317
dde_top_faults,synth_cells,3405
dde_top_faults,timed_endpoints,10522
dde_top_faults,wire_length_um,3.1552e+06
dde_top_lowpower,bench_lanes,8
dde_top_lowpower,bench_masked_results_per_kcycle,1000
dde_top_lowpower,bench_results_per_kcycle,1000
dde_top_lowpower,cell_area_um2,244866
dde_top_lowpower,core_area_um2,6.32483e+06
dde_top_lowpower,die_area_um2,6.44924e+06
dde_top_lowpower,excepted_endpoints,426
dde_top_lowpower,exceptions,16
dde_top_lowpower,hold_slack_ns,0.066382
dde_top_lowpower,masked_results_per_kcycle_per_lane,125
dde_top_lowpower,max_delays_ns,6.666
dde_top_lowpower,period_ns,6.666
dde_top_lowpower,power_mw,98.5579
dde_top_lowpower,results_per_kcycle_per_lane,125
dde_top_lowpower,setup_slack_ns,0.190797
dde_top_lowpower,synth_cells,3462
dde_top_lowpower,timed_endpoints,10485
dde_top_lowpower,wire_length_um,2.87229e+06
dde_top_spare,bench_lanes,8
dde_top_spare,bench_masked_results_per_kcycle,1000
dde_top_spare,bench_results_per_kcycle,1000
dde_top_spare,cell_area_um2,249685
dde_top_spare,core_area_um2,7.5001e+06
dde_top_spare,die_area_um2,7.6303e+06
dde_top_spare,excepted_endpoints,400
dde_top_spare,exceptions,16
dde_top_spare,hold_slack_ns,0.079947
dde_top_spare,masked_results_per_kcycle_per_lane,125
dde_top_spare,max_delays_ns,6.666
dde_top_spare,period_ns,6.666
dde_top_spare,power_mw,104.259
dde_top_spare,results_per_kcycle_per_lane,125
dde_top_spare,setup_slack_ns,0.127163
dde_top_spare,synth_cells,3426
dde_top_spare,timed_endpoints,10507
dde_top_spare,wire_length_um,3.15097e+06
