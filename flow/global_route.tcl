source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/fence.tcl

read_db $build/6_1_cts.odb
read_libraries
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
# The scan enable is left free during repair, so the shift paths get hold repair as well.
unset_case_analysis [get_ports scan_en]
set_dont_use_cells
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL ROUTE
# The M7 corridors for the node buses are obstructions from the floorplan, so global routing counts only the free two thirds.
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR WITH ROUTED PARASITICS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

set before [instance_names]
# The margin covers the detours of detailed routing. A scan_mode net that read under the limit here came out
# 7.4 ps over it once routed and extracted.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
# Detailed routing took up to 10 ps of hold at FF from the corner SRAM address pins and 6 ps of setup from
# the output slot select, so both margins cover that.
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -verbose
puts "Cells joined to lane fences after repair: [join_fences $before]"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement -verbose
global_connect
check_supplies

# ASAP7's technology LEF has no antenna rules, so there is nothing for repair_antennas to act on.
estimate_parasitics -global_routing
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/grt_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/grt_hold.txt

write_db $build/6_2_global_route.odb
