name,figure,value
dde_partition,bench_lanes,8
dde_partition,bench_results_per_kcycle,1000
dde_partition,cell_area_um2,392199
dde_partition,core_area_um2,1.27638e+06
dde_partition,die_area_um2,1.32921e+06
dde_partition,excepted_endpoints,0
dde_partition,exceptions,4
dde_partition,hold_slack_ns,0.077995
dde_partition,period_ns,7.518
dde_partition,power_mw,20.1096
dde_partition,setup_slack_ns,0.058376
dde_partition,synth_cells,17754
dde_partition,timed_endpoints,15354
dde_partition,wire_length_um,1.72313e+06
