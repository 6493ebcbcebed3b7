name,figure,value
wezen_ll,bench_gbps,95.1
wezen_ll,bench_gbps_mtu4096,65.4
wezen_ll,cell_area_um2,9469.45
wezen_ll,core_area_um2,20708.3
wezen_ll,die_area_um2,21573.7
wezen_ll,excepted_endpoints,1180
wezen_ll,exceptions,17
wezen_ll,hold_slack_ns,0.010817
wezen_ll,max_delays_ns,0.8
wezen_ll,period_ns,0.8
wezen_ll,power_mw,106.711
wezen_ll,setup_slack_ns,0
wezen_ll,synth_cells,42772
wezen_ll,timed_endpoints,54617
wezen_ll,wire_length_um,389042
wezen_ll_base,bench_gbps,95.2
wezen_ll_base,bench_gbps_mtu4096,59.1
wezen_ll_base,cell_area_um2,9469.45
wezen_ll_base,core_area_um2,20708.3
wezen_ll_base,die_area_um2,21573.7
wezen_ll_base,excepted_endpoints,1180
wezen_ll_base,exceptions,17
wezen_ll_base,hold_slack_ns,0.010817
wezen_ll_base,max_delays_ns,0.941
wezen_ll_base,period_ns,0.941
wezen_ll_base,power_mw,94.6895
wezen_ll_base,setup_slack_ns,0
wezen_ll_base,synth_cells,42772
wezen_ll_base,timed_endpoints,54617
wezen_ll_base,wire_length_um,389042
