name,figure,value
acl_counter,bench_cycles,58753
acl_counter,bench_packets_per_cycle,1
acl_counter,bench_updates_per_cycle,4
acl_counter,cell_area_um2,9005.63
acl_counter,core_area_um2,23637.7
acl_counter,die_area_um2,24347.8
acl_counter,excepted_endpoints,0
acl_counter,exceptions,2
acl_counter,hold_slack_ns,0.008503
acl_counter,period_ns,1
acl_counter,power_mw,129.981
acl_counter,setup_slack_ns,0.003912
acl_counter,synth_cells,42458
acl_counter,timed_endpoints,60188
acl_counter,wire_length_um,448121
