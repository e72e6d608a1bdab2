name,figure,value
chirchiq_ltl,bench_idle_end_ns,29434.4
chirchiq_ltl,bench_idle_start_ns,438.2
chirchiq_ltl,bench_pairs_per_cycle,4.001
chirchiq_ltl,bench_workload_end_ns,27203.2
chirchiq_ltl,bench_workload_start_ns,3318.2
chirchiq_ltl,cell_area_um2,9748.49
chirchiq_ltl,core_area_um2,38288.4
chirchiq_ltl,die_area_um2,39150.3
chirchiq_ltl,excepted_endpoints,4000
chirchiq_ltl,exceptions,12
chirchiq_ltl,hold_slack_ns,0.008813
chirchiq_ltl,max_delays_ns,10.943
chirchiq_ltl,period_ns,0.943
chirchiq_ltl,power_mw,80.0936
chirchiq_ltl,setup_slack_ns,0.043785
chirchiq_ltl,synth_cells,56502
chirchiq_ltl,timed_endpoints,49786
chirchiq_ltl,wire_length_um,484015
chirchiq_ltl_compact,bench_idle_end_ns,29443.8
chirchiq_ltl_compact,bench_idle_start_ns,528.2
chirchiq_ltl_compact,bench_pairs_per_cycle,4.001
chirchiq_ltl_compact,bench_workload_end_ns,27719.1
chirchiq_ltl_compact,bench_workload_start_ns,3408.2
chirchiq_ltl_compact,cell_area_um2,9679.25
chirchiq_ltl_compact,core_area_um2,30481.2
chirchiq_ltl_compact,die_area_um2,31251.2
chirchiq_ltl_compact,excepted_endpoints,4012
chirchiq_ltl_compact,exceptions,12
chirchiq_ltl_compact,hold_slack_ns,0.005937
chirchiq_ltl_compact,max_delays_ns,10.943
chirchiq_ltl_compact,period_ns,0.943
chirchiq_ltl_compact,power_mw,79.8044
chirchiq_ltl_compact,setup_slack_ns,0.050989
chirchiq_ltl_compact,synth_cells,56007
chirchiq_ltl_compact,timed_endpoints,50116
chirchiq_ltl_compact,wire_length_um,438888
chirchiq_ltl_compact_eco,bench_idle_end_ns,29443.8
chirchiq_ltl_compact_eco,bench_idle_start_ns,528.2
chirchiq_ltl_compact_eco,bench_pairs_per_cycle,4.001
chirchiq_ltl_compact_eco,bench_workload_end_ns,27719.1
chirchiq_ltl_compact_eco,bench_workload_start_ns,3408.2
chirchiq_ltl_compact_eco,cell_area_um2,9659.06
chirchiq_ltl_compact_eco,core_area_um2,30481.2
chirchiq_ltl_compact_eco,die_area_um2,31251.2
chirchiq_ltl_compact_eco,excepted_endpoints,4016
chirchiq_ltl_compact_eco,exceptions,12
chirchiq_ltl_compact_eco,hold_slack_ns,0.007765
chirchiq_ltl_compact_eco,max_delays_ns,10.943
chirchiq_ltl_compact_eco,period_ns,0.943
chirchiq_ltl_compact_eco,power_mw,79.6061
chirchiq_ltl_compact_eco,setup_slack_ns,0.083547
chirchiq_ltl_compact_eco,synth_cells,55893
chirchiq_ltl_compact_eco,timed_endpoints,50144
chirchiq_ltl_compact_eco,wire_length_um,444475
chirchiq_ltl_eco,bench_idle_end_ns,29443.8
chirchiq_ltl_eco,bench_idle_start_ns,528.2
chirchiq_ltl_eco,bench_pairs_per_cycle,4.001
chirchiq_ltl_eco,bench_workload_end_ns,27719.1
chirchiq_ltl_eco,bench_workload_start_ns,3408.2
chirchiq_ltl_eco,cell_area_um2,9782.41
chirchiq_ltl_eco,core_area_um2,38288.4
chirchiq_ltl_eco,die_area_um2,39150.3
chirchiq_ltl_eco,excepted_endpoints,4012
chirchiq_ltl_eco,exceptions,12
chirchiq_ltl_eco,hold_slack_ns,0.005934
chirchiq_ltl_eco,max_delays_ns,10.943
chirchiq_ltl_eco,period_ns,0.943
chirchiq_ltl_eco,power_mw,79.8329
chirchiq_ltl_eco,setup_slack_ns,0.04354
chirchiq_ltl_eco,synth_cells,56007
chirchiq_ltl_eco,timed_endpoints,49998
chirchiq_ltl_eco,wire_length_um,494683
chirchiq_ltl_fast,bench_idle_end_ns,28340.1
chirchiq_ltl_fast,bench_idle_start_ns,528.2
chirchiq_ltl_fast,bench_pairs_per_cycle,4.001
chirchiq_ltl_fast,bench_workload_end_ns,24839.8
chirchiq_ltl_fast,bench_workload_start_ns,3408.2
chirchiq_ltl_fast,cell_area_um2,9710.29
chirchiq_ltl_fast,core_area_um2,30481.2
chirchiq_ltl_fast,die_area_um2,31251.2
chirchiq_ltl_fast,excepted_endpoints,4016
chirchiq_ltl_fast,exceptions,12
chirchiq_ltl_fast,hold_slack_ns,0.00829
chirchiq_ltl_fast,max_delays_ns,10.833
chirchiq_ltl_fast,period_ns,0.833
chirchiq_ltl_fast,power_mw,89.5523
chirchiq_ltl_fast,setup_slack_ns,0.038026
chirchiq_ltl_fast,synth_cells,56289
chirchiq_ltl_fast,timed_endpoints,50144
chirchiq_ltl_fast,wire_length_um,440613
chirchiq_ltl_fast_fix,bench_idle_end_ns,28340.1
chirchiq_ltl_fast_fix,bench_idle_start_ns,528.2
chirchiq_ltl_fast_fix,bench_pairs_per_cycle,4.001
chirchiq_ltl_fast_fix,bench_workload_end_ns,24839.8
chirchiq_ltl_fast_fix,bench_workload_start_ns,3408.2
chirchiq_ltl_fast_fix,cell_area_um2,9710.29
chirchiq_ltl_fast_fix,core_area_um2,30481.2
chirchiq_ltl_fast_fix,die_area_um2,31251.2
chirchiq_ltl_fast_fix,excepted_endpoints,4016
chirchiq_ltl_fast_fix,exceptions,12
chirchiq_ltl_fast_fix,hold_slack_ns,0.00829
chirchiq_ltl_fast_fix,max_delays_ns,10.833
chirchiq_ltl_fast_fix,period_ns,0.833
chirchiq_ltl_fast_fix,power_mw,89.5523
chirchiq_ltl_fast_fix,setup_slack_ns,0.038026
chirchiq_ltl_fast_fix,synth_cells,56289
chirchiq_ltl_fast_fix,timed_endpoints,50144
chirchiq_ltl_fast_fix,wire_length_um,440613
