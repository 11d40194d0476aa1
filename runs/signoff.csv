name,figure,value
hxe,bench_link_cycles,8.00774
hxe,cell_area_um2,10147.1
hxe,core_area_um2,31696
hxe,die_area_um2,33275.7
hxe,excepted_endpoints,2126
hxe,exceptions,45
hxe,hold_slack_ns,0.006647
hxe,max_delays_ns,1.5
hxe,period_ns,1
hxe,power_mw,95.9726
hxe,setup_slack_ns,0.02605
hxe,synth_cells,59679
hxe,timed_endpoints,48924
hxe,wire_length_um,551129
