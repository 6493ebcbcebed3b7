name,figure,value
wezen_ll,bench_gbps,95.2
wezen_ll,cell_area_um2,9113.08
wezen_ll,core_area_um2,19961.1
wezen_ll,die_area_um2,20787.9
wezen_ll,excepted_endpoints,1186
wezen_ll,exceptions,17
wezen_ll,hold_slack_ns,0.000654
wezen_ll,max_delays_ns,0.941
wezen_ll,period_ns,0.941
wezen_ll,power_mw,95.1375
wezen_ll,setup_slack_ns,0
wezen_ll,synth_cells,43550
wezen_ll,timed_endpoints,53312
wezen_ll,wire_length_um,317556
