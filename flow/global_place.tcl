source $::env(FLOW_DIR)/common.tcl

read_db $build/4_scan.odb
read_libraries
read_constraints $::env(SDC_FUNC)
check_constraints $reports/place_check_setup.txt
set_dont_use_cells
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
# Timing-driven placement at a density a little above the starting utilization, with one site of padding for the later repair.
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

write_db $build/5_1_global_place.odb
