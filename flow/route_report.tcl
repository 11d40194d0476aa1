source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/timing_summary.tcl

read_db $build/6_final.odb
read_libraries
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# EXTRACTION
# One rule set serves both corners, since the kit has a single extraction table.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef

# TIMING
set report $reports/route_timing.txt
write_slack_table $report
tee -file $report -append {report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 1}
tee -file $report -append {report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 1}
