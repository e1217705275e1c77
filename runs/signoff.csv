name,figure,value
acl_counter,bench_cycles,64681
acl_counter,bench_packets_per_cycle,1
acl_counter,bench_updates_per_cycle,4
acl_counter,cell_area_um2,9620.73
acl_counter,core_area_um2,23637.7
acl_counter,die_area_um2,24347.8
acl_counter,excepted_endpoints,0
acl_counter,exceptions,1
acl_counter,hold_slack_ns,0.009691
acl_counter,period_ns,1
acl_counter,power_mw,46.5362
acl_counter,setup_slack_ns,0.023073
acl_counter,synth_cells,44103
acl_counter,timed_endpoints,80566
acl_counter,wire_length_um,488381
acl_counter_eco,bench_cycles,64681
acl_counter_eco,bench_packets_per_cycle,1
acl_counter_eco,bench_updates_per_cycle,4
acl_counter_eco,cell_area_um2,9073.59
acl_counter_eco,core_area_um2,23637.7
acl_counter_eco,die_area_um2,24347.8
acl_counter_eco,excepted_endpoints,0
acl_counter_eco,exceptions,1
acl_counter_eco,hold_slack_ns,0.00937
acl_counter_eco,period_ns,1
acl_counter_eco,power_mw,46.337
acl_counter_eco,setup_slack_ns,0.008126
acl_counter_eco,synth_cells,42238
acl_counter_eco,timed_endpoints,74822
acl_counter_eco,wire_length_um,441265
acl_match,bench_cycles,64681
acl_match,bench_packets_per_cycle,1
acl_match,bench_updates_per_cycle,4
acl_match,cell_area_um2,1552.51
acl_match,core_area_um2,33696
acl_match,die_area_um2,34497
acl_match,excepted_endpoints,0
acl_match,exceptions,1
acl_match,hold_slack_ns,0.014349
acl_match,period_ns,1
acl_match,power_mw,38.0922
acl_match,setup_slack_ns,0.073959
acl_match,synth_cells,7599
acl_match,timed_endpoints,14442
acl_match,wire_length_um,347169
manas_acl,bench_cycles,64681
manas_acl,bench_packets_per_cycle,1
manas_acl,bench_updates_per_cycle,4
manas_acl,cell_area_um2,1281.29
manas_acl,core_area_um2,201659
manas_acl,die_area_um2,201659
manas_acl,excepted_endpoints,892
manas_acl,exceptions,13
manas_acl,hold_slack_ns,0.007317
manas_acl,max_delays_ns,1
manas_acl,period_ns,1
manas_acl,power_mw,205.996
manas_acl,setup_slack_ns,0.020393
manas_acl,synth_cells,5274
manas_acl,timed_endpoints,11712
manas_acl,wire_length_um,243045
manas_acl_eco,bench_cycles,64681
manas_acl_eco,bench_packets_per_cycle,1
manas_acl_eco,bench_updates_per_cycle,4
manas_acl_eco,cell_area_um2,1276.74
manas_acl_eco,core_area_um2,201659
manas_acl_eco,die_area_um2,201659
manas_acl_eco,excepted_endpoints,892
manas_acl_eco,exceptions,13
manas_acl_eco,hold_slack_ns,0.00844
manas_acl_eco,max_delays_ns,1
manas_acl_eco,period_ns,1
manas_acl_eco,power_mw,205.822
manas_acl_eco,setup_slack_ns,0.027449
manas_acl_eco,synth_cells,5274
manas_acl_eco,timed_endpoints,11712
manas_acl_eco,wire_length_um,242699
