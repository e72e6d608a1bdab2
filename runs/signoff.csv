name,figure,value
chirchiq_ltl,bench_idle_end_ns,29434.4
chirchiq_ltl,bench_idle_start_ns,438.2
chirchiq_ltl,bench_pairs_per_cycle,4.001
chirchiq_ltl,bench_workload_end_ns,27203.2
chirchiq_ltl,bench_workload_start_ns,3318.2
chirchiq_ltl,cell_area_um2,9819.91
chirchiq_ltl,core_area_um2,38288.4
chirchiq_ltl,die_area_um2,39150.3
chirchiq_ltl,excepted_endpoints,4000
chirchiq_ltl,exceptions,12
chirchiq_ltl,hold_slack_ns,0.010131
chirchiq_ltl,max_delays_ns,10.943
chirchiq_ltl,period_ns,0.943
chirchiq_ltl,power_mw,80.4823
chirchiq_ltl,setup_slack_ns,0.046744
chirchiq_ltl,synth_cells,55690
chirchiq_ltl,timed_endpoints,49786
chirchiq_ltl,wire_length_um,491767
