name,figure,value
hxe,bench_link_cycles,8.00774
hxe,cell_area_um2,9404.04
hxe,core_area_um2,30680.5
hxe,die_area_um2,32235
hxe,excepted_endpoints,2142
hxe,exceptions,49
hxe,hold_slack_ns,0.007554
hxe,max_delays_ns,1.5
hxe,period_ns,1
hxe,power_mw,94.5891
hxe,setup_slack_ns,0.027719
hxe,synth_cells,55699
hxe,timed_endpoints,48236
hxe,wire_length_um,486839
