name,figure,value
wezen_ll,bench_gbps,95.1
wezen_ll,cell_area_um2,9540.07
wezen_ll,core_area_um2,20708.3
wezen_ll,die_area_um2,21573.7
wezen_ll,excepted_endpoints,1178
wezen_ll,exceptions,17
wezen_ll,hold_slack_ns,0.010475
wezen_ll,max_delays_ns,0.8
wezen_ll,period_ns,0.8
wezen_ll,power_mw,106.754
wezen_ll,setup_slack_ns,0
wezen_ll,synth_cells,44425
wezen_ll,timed_endpoints,54817
wezen_ll,wire_length_um,385492
wezen_ll_base,bench_gbps,95.2
wezen_ll_base,cell_area_um2,9540.07
wezen_ll_base,core_area_um2,20708.3
wezen_ll_base,die_area_um2,21573.7
wezen_ll_base,excepted_endpoints,1178
wezen_ll_base,exceptions,17
wezen_ll_base,hold_slack_ns,0.010475
wezen_ll_base,max_delays_ns,0.941
wezen_ll_base,period_ns,0.941
wezen_ll_base,power_mw,94.6832
wezen_ll_base,setup_slack_ns,0
wezen_ll_base,synth_cells,44425
wezen_ll_base,timed_endpoints,54817
wezen_ll_base,wire_length_um,385492
