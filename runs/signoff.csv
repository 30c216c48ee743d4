name,figure,value
rxa_engine,bench_bytes_per_cycle,8
rxa_engine,bench_cycles,31889
rxa_engine,bench_sustained_end_ns,29969
rxa_engine,bench_sustained_start_ns,5510.4
rxa_engine,cell_area_um2,5409.94
rxa_engine,core_area_um2,19128.7
rxa_engine,die_area_um2,19739.6
rxa_engine,excepted_endpoints,0
rxa_engine,exceptions,2
rxa_engine,hold_slack_ns,0.00024
rxa_engine,period_ns,0.943
rxa_engine,power_mw,51.4852
rxa_engine,setup_slack_ns,0.027559
rxa_engine,synth_cells,29380
rxa_engine,timed_endpoints,33526
rxa_engine,wire_length_um,268203
