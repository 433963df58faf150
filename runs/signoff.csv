name,figure,value
rob,bench_cycles,1752
rob,bench_dispatch_rate,8
rob,bench_retire_rate,8
rob,bench_steady_end_ns,1405.6
rob,bench_steady_start_ns,449.8
rob,cell_area_um2,9200.75
rob,core_area_um2,23229.1
rob,die_area_um2,25991.6
rob,excepted_endpoints,508
rob,exceptions,14
rob,hold_slack_ns,0.002747
rob,max_delays_ns,1.428
rob,period_ns,0.952
rob,power_mw,102.488
rob,setup_slack_ns,0.015239
rob,synth_cells,51754
rob,timed_endpoints,42812
rob,wire_length_um,824662
rob_a1,bench_cycles,1752
rob_a1,bench_dispatch_rate,8
rob_a1,bench_retire_rate,8
rob_a1,bench_steady_end_ns,1405.6
rob_a1,bench_steady_start_ns,449.8
rob_a1,cell_area_um2,9200.75
rob_a1,core_area_um2,23229.1
rob_a1,die_area_um2,25991.6
rob_a1,excepted_endpoints,512
rob_a1,exceptions,14
rob_a1,hold_slack_ns,0.002748
rob_a1,max_delays_ns,1.428
rob_a1,period_ns,0.952
rob_a1,power_mw,102.491
rob_a1,setup_slack_ns,0.014922
rob_a1,synth_cells,69276
rob_a1,timed_endpoints,42818
rob_a1,wire_length_um,826576
rob_b0,bench_cycles,1761
rob_b0,bench_dispatch_rate,8
rob_b0,bench_retire_rate,8
rob_b0,bench_steady_end_ns,1235.8
rob_b0,bench_steady_start_ns,399.4
rob_b0,cell_area_um2,9234.53
rob_b0,core_area_um2,23229.1
rob_b0,die_area_um2,25991.6
rob_b0,excepted_endpoints,512
rob_b0,exceptions,14
rob_b0,hold_slack_ns,0.015834
rob_b0,max_delays_ns,1.2495
rob_b0,period_ns,0.833
rob_b0,power_mw,118.327
rob_b0,setup_slack_ns,0.007072
rob_b0,synth_cells,52181
rob_b0,timed_endpoints,42824
rob_b0,wire_length_um,876506
rob_c0,bench_cycles,1752
rob_c0,bench_dispatch_rate,8
rob_c0,bench_retire_rate,8
rob_c0,bench_steady_end_ns,1405.6
rob_c0,bench_steady_start_ns,449.8
rob_c0,cell_area_um2,9235.82
rob_c0,core_area_um2,20501.8
rob_c0,die_area_um2,23100.6
rob_c0,excepted_endpoints,512
rob_c0,exceptions,14
rob_c0,hold_slack_ns,0.010571
rob_c0,max_delays_ns,1.428
rob_c0,period_ns,0.952
rob_c0,power_mw,103.018
rob_c0,setup_slack_ns,0.03242
rob_c0,synth_cells,51769
rob_c0,timed_endpoints,42804
rob_c0,wire_length_um,866270
