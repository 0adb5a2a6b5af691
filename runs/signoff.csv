name,figure,value
mikkeli_me,bench_block_cycles,24913
mikkeli_me,bench_workload_steady_from_ns,98575
mikkeli_me,bench_workload_steady_to_ns,168904
mikkeli_me,cell_area_um2,11884.7
mikkeli_me,core_area_um2,59282.6
mikkeli_me,die_area_um2,60354.3
mikkeli_me,excepted_endpoints,680
mikkeli_me,exceptions,10
mikkeli_me,hold_slack_ns,0.00736
mikkeli_me,max_delays_ns,31.5056
mikkeli_me,period_ns,0.941
mikkeli_me,power_mw,120.976
mikkeli_me,setup_slack_ns,0.027531
mikkeli_me,synth_cells,66894
mikkeli_me,timed_endpoints,179085
mikkeli_me,wire_length_um,665473
mikkeli_me_eco1,bench_block_cycles,24913
mikkeli_me_eco1,bench_workload_steady_from_ns,98575
mikkeli_me_eco1,bench_workload_steady_to_ns,168904
mikkeli_me_eco1,cell_area_um2,11918.2
mikkeli_me_eco1,core_area_um2,59282.6
mikkeli_me_eco1,die_area_um2,60354.3
mikkeli_me_eco1,excepted_endpoints,680
mikkeli_me_eco1,exceptions,10
mikkeli_me_eco1,hold_slack_ns,0.007058
mikkeli_me_eco1,max_delays_ns,31.5056
mikkeli_me_eco1,period_ns,0.941
mikkeli_me_eco1,power_mw,121.038
mikkeli_me_eco1,setup_slack_ns,0.026383
mikkeli_me_eco1,synth_cells,72924
mikkeli_me_eco1,timed_endpoints,179405
mikkeli_me_eco1,wire_length_um,671934
mikkeli_me_eco2,bench_block_cycles,24913
mikkeli_me_eco2,bench_workload_steady_from_ns,98575
mikkeli_me_eco2,bench_workload_steady_to_ns,168904
mikkeli_me_eco2,cell_area_um2,11937.7
mikkeli_me_eco2,core_area_um2,59282.6
mikkeli_me_eco2,die_area_um2,60354.3
mikkeli_me_eco2,excepted_endpoints,680
mikkeli_me_eco2,exceptions,10
mikkeli_me_eco2,hold_slack_ns,0.007647
mikkeli_me_eco2,max_delays_ns,31.5056
mikkeli_me_eco2,period_ns,0.941
mikkeli_me_eco2,power_mw,121.048
mikkeli_me_eco2,setup_slack_ns,0.027413
mikkeli_me_eco2,synth_cells,73077
mikkeli_me_eco2,timed_endpoints,179405
mikkeli_me_eco2,wire_length_um,672048
mikkeli_me_rev2,bench_block_cycles,24913
mikkeli_me_rev2,bench_workload_steady_from_ns,98575
mikkeli_me_rev2,bench_workload_steady_to_ns,168904
mikkeli_me_rev2,cell_area_um2,11969
mikkeli_me_rev2,core_area_um2,59282.6
mikkeli_me_rev2,die_area_um2,60354.3
mikkeli_me_rev2,excepted_endpoints,680
mikkeli_me_rev2,exceptions,10
mikkeli_me_rev2,hold_slack_ns,0.007218
mikkeli_me_rev2,max_delays_ns,31.5056
mikkeli_me_rev2,period_ns,0.941
mikkeli_me_rev2,power_mw,120.821
mikkeli_me_rev2,setup_slack_ns,0.034812
mikkeli_me_rev2,synth_cells,67498
mikkeli_me_rev2,timed_endpoints,196477
mikkeli_me_rev2,wire_length_um,693014
