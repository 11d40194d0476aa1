name,figure,value
hxe,bench_link_cycles,8.00774
hxe,cell_area_um2,9955.47
hxe,core_area_um2,31696
hxe,die_area_um2,33275.7
hxe,excepted_endpoints,2124
hxe,exceptions,45
hxe,hold_slack_ns,-0.157799
hxe,max_delays_ns,1.5
hxe,period_ns,1
hxe,power_mw,95.8036
hxe,setup_slack_ns,-0.001529
hxe,synth_cells,59786
hxe,timed_endpoints,48921
hxe,wire_length_um,561336
