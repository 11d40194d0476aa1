name,figure,value
hxe,bench_link_cycles,8.00774
hxe,cell_area_um2,9602.55
hxe,core_area_um2,30680.5
hxe,die_area_um2,32235
hxe,excepted_endpoints,2142
hxe,exceptions,49
hxe,hold_slack_ns,0.007939
hxe,max_delays_ns,1.5
hxe,period_ns,1
hxe,power_mw,94.9247
hxe,setup_slack_ns,0.037712
hxe,synth_cells,55847
hxe,timed_endpoints,48496
hxe,wire_length_um,498358
hxe-revision_1_2,bench_link_cycles,8.00774
hxe-revision_1_2,cell_area_um2,9602.55
hxe-revision_1_2,core_area_um2,30680.5
hxe-revision_1_2,die_area_um2,32235
hxe-revision_1_2,excepted_endpoints,2142
hxe-revision_1_2,exceptions,49
hxe-revision_1_2,hold_slack_ns,0.007939
hxe-revision_1_2,max_delays_ns,1.5
hxe-revision_1_2,period_ns,1
hxe-revision_1_2,power_mw,94.9247
hxe-revision_1_2,setup_slack_ns,0.037712
hxe-revision_1_2,synth_cells,55847
hxe-revision_1_2,timed_endpoints,48496
hxe-revision_1_2,wire_length_um,498359
