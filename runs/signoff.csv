name,figure,value
rxa_engine,bench_bytes_per_cycle,8
rxa_engine,bench_cycles,32160
rxa_engine,bench_sustained_end_ns,30225.5
rxa_engine,bench_sustained_start_ns,5766.9
rxa_engine,cell_area_um2,5410.16
rxa_engine,core_area_um2,19128.7
rxa_engine,die_area_um2,19739.6
rxa_engine,excepted_endpoints,0
rxa_engine,exceptions,2
rxa_engine,hold_slack_ns,5.6e-05
rxa_engine,period_ns,0.943
rxa_engine,power_mw,51.4268
rxa_engine,setup_slack_ns,0.027764
rxa_engine,synth_cells,29380
rxa_engine,timed_endpoints,33712
rxa_engine,wire_length_um,268279
rxa_top,bench_bytes_per_cycle,8
rxa_top,bench_cycles,32160
rxa_top,bench_sustained_end_ns,30225.5
rxa_top,bench_sustained_start_ns,5766.9
rxa_top,cell_area_um2,7911.95
rxa_top,core_area_um2,144974
rxa_top,die_area_um2,146630
rxa_top,excepted_endpoints,9096
rxa_top,exceptions,14
rxa_top,hold_slack_ns,0.00219
rxa_top,max_delays_ns,10.943
rxa_top,period_ns,0.943
rxa_top,power_mw,259.274
rxa_top,setup_slack_ns,0.003546
rxa_top,synth_cells,44632
rxa_top,timed_endpoints,43728
rxa_top,wire_length_um,579962
