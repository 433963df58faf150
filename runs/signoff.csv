name,figure,value
rob,bench_cycles,1752
rob,bench_dispatch_rate,8
rob,bench_retire_rate,8
rob,bench_steady_end_ns,1405.6
rob,bench_steady_start_ns,449.8
rob,cell_area_um2,9131.38
rob,core_area_um2,23229.1
rob,die_area_um2,25991.6
rob,hold_slack_ns,0.010004
rob,period_ns,0.952
rob,power_mw,102.329
rob,setup_slack_ns,0.012305
rob,synth_cells,51754
rob,wire_length_um,823970
