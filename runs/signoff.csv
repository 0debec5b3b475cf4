name,figure,value
rua_port,bench_cycles,24582
rua_port,bench_rx_updates_per_cycle,3.061
rua_port,bench_tx_updates_per_cycle,3.052
rua_port,cell_area_um2,10309.1
rua_port,core_area_um2,17233.3
rua_port,die_area_um2,17839.4
rua_port,excepted_endpoints,712
rua_port,exceptions,8
rua_port,hold_slack_ns,0.007658
rua_port,max_delays_ns,1
rua_port,period_ns,1
rua_port,power_mw,20.2052
rua_port,setup_slack_ns,0.013126
rua_port,synth_cells,44375
rua_port,timed_endpoints,65030
rua_port,wire_length_um,543117
