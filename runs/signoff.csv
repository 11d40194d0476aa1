name,figure,value
hxe,bench_link_cycles,8.00771
hxe,cell_area_um2,9075.48
hxe,core_area_um2,30680.5
hxe,die_area_um2,32235
hxe,excepted_endpoints,2142
hxe,exceptions,49
hxe,hold_slack_ns,0.002837
hxe,max_delays_ns,1.5
hxe,period_ns,1
hxe,power_mw,86.5282
hxe,setup_slack_ns,0.039683
hxe,synth_cells,50678
hxe,timed_endpoints,50090
hxe,wire_length_um,453725
hxe-revision_1_2_1,bench_link_cycles,8.00774
hxe-revision_1_2_1,cell_area_um2,8731.93
hxe-revision_1_2_1,core_area_um2,30680.5
hxe-revision_1_2_1,die_area_um2,32235
hxe-revision_1_2_1,excepted_endpoints,2142
hxe-revision_1_2_1,exceptions,49
hxe-revision_1_2_1,hold_slack_ns,0.003758
hxe-revision_1_2_1,max_delays_ns,1.5
hxe-revision_1_2_1,period_ns,1
hxe-revision_1_2_1,power_mw,85.6306
hxe-revision_1_2_1,setup_slack_ns,0.033222
hxe-revision_1_2_1,synth_cells,48104
hxe-revision_1_2_1,timed_endpoints,48564
hxe-revision_1_2_1,wire_length_um,438106
