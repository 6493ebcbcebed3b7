name,figure,value
wezen_ll,bench_gbps,95.2
wezen_ll,cell_area_um2,9467.96
wezen_ll,core_area_um2,20708.3
wezen_ll,die_area_um2,21573.7
wezen_ll,excepted_endpoints,1178
wezen_ll,exceptions,17
wezen_ll,hold_slack_ns,0.010016
wezen_ll,max_delays_ns,0.941
wezen_ll,period_ns,0.941
wezen_ll,power_mw,93.9394
wezen_ll,setup_slack_ns,0
wezen_ll,synth_cells,44916
wezen_ll,timed_endpoints,53753
wezen_ll,wire_length_um,380949
