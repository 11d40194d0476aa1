name,figure,value
hxe,bench_link_cycles,8.00774
hxe,cell_area_um2,8731.93
hxe,core_area_um2,30680.5
hxe,die_area_um2,32235
hxe,excepted_endpoints,2142
hxe,exceptions,49
hxe,hold_slack_ns,0.003758
hxe,max_delays_ns,1.5
hxe,period_ns,1
hxe,power_mw,85.6303
hxe,setup_slack_ns,0.033222
hxe,synth_cells,48089
hxe,timed_endpoints,48562
hxe,wire_length_um,437877
