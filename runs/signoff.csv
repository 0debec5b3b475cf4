name,figure,value
rua_port,bench_cycles,25202
rua_port,bench_rx_updates_per_cycle,2.903
rua_port,bench_tx_updates_per_cycle,2.9
rua_port,cell_area_um2,10031
rua_port,core_area_um2,16750.5
rua_port,die_area_um2,17348.2
rua_port,excepted_endpoints,680
rua_port,exceptions,8
rua_port,hold_slack_ns,0.005807
rua_port,max_delays_ns,1
rua_port,period_ns,1
rua_port,power_mw,19.7398
rua_port,setup_slack_ns,-0.023904
rua_port,synth_cells,41047
rua_port,timed_endpoints,62922
rua_port,wire_length_um,560633
rua_top,bench_cycles,24582
rua_top,bench_rx_updates_per_cycle,3.061
rua_top,bench_tx_updates_per_cycle,3.052
rua_top,cell_area_um2,13364
rua_top,core_area_um2,202440
rua_top,die_area_um2,205050
rua_top,excepted_endpoints,900
rua_top,exceptions,8
rua_top,hold_slack_ns,-0.098524
rua_top,max_delays_ns,1
rua_top,period_ns,1
rua_top,power_mw,97.176
rua_top,setup_slack_ns,-0.24418
rua_top,synth_cells,68548
rua_top,timed_endpoints,56720
rua_top,wire_length_um,1.4255e+06
