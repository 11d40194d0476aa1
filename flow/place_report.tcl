source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/timing_summary.tcl

read_db $build/5_place.odb
read_libraries
read_constraints $::env(SDC_FUNC)
set_parasitics

# REPORTS
# Setup at the slow corner and hold at both, each clock's paths with OCV and uncertainty from the constraints.
estimate_parasitics -placement
set report $reports/place_timing.txt
write_slack_table $report

tee -file $report -append {report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout slew cap} -digits 1}
tee -file $report -append {report_checks -path_delay min -corner fast -group_path_count 1 -digits 1}
tee -file $report -append {report_design_area}
