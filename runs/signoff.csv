name,figure,value
wezen_ll,bench_gbps,95.2
wezen_ll,cell_area_um2,10006.3
wezen_ll,core_area_um2,20708.3
wezen_ll,die_area_um2,21573.7
wezen_ll,excepted_endpoints,1178
wezen_ll,exceptions,17
wezen_ll,hold_slack_ns,0.009463
wezen_ll,max_delays_ns,0.941
wezen_ll,period_ns,0.941
wezen_ll,power_mw,96.5094
wezen_ll,setup_slack_ns,0
wezen_ll,synth_cells,44044
wezen_ll,timed_endpoints,53752
wezen_ll,wire_length_um,370163
wezen_ll_eco,bench_gbps,95.2
wezen_ll_eco,cell_area_um2,10006.3
wezen_ll_eco,core_area_um2,20708.3
wezen_ll_eco,die_area_um2,21573.7
wezen_ll_eco,excepted_endpoints,1178
wezen_ll_eco,exceptions,17
wezen_ll_eco,hold_slack_ns,0.010045
wezen_ll_eco,max_delays_ns,0.941
wezen_ll_eco,period_ns,0.941
wezen_ll_eco,power_mw,96.5094
wezen_ll_eco,setup_slack_ns,0
wezen_ll_eco,synth_cells,44916
wezen_ll_eco,timed_endpoints,53752
wezen_ll_eco,wire_length_um,370167
