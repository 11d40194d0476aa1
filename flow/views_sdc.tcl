source $::env(FLOW_DIR)/common.tcl
set_thread_count 2

read_db $::env(FINAL_DB)
set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)

read_libraries
read_spef -corner slow $views/hxe_slow.spef
read_spef -corner fast $views/hxe_fast.spef

# CONSTRAINTS
# Port delays count from the register nearest the mean clock arrival, so the written constraints name that register's
# clock pin and need no script of their own.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_constraints $::env(VIEW_SDC)
write_sdc -no_timestamp $views/hxe_$mode.sdc
