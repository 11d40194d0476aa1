source $::env(FLOW_DIR)/common.tcl
set_thread_count 2

read_db $::env(FINAL_DB)
set views $::env(VIEWS_DIR)
file mkdir $views

# ABSTRACT
# The M7 corridors are routing obstructions for this block's router only. They are taken out before the abstract is
# written, so that the top sees them free for its node buses. The abstract's obstructions then follow the block's own
# shapes, which keep out of the corridors.
set block [ord::get_db_block]
set corridors 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    incr corridors
  }
}
if {$corridors == 0} {
  utl::error FLW 52 "no M7 corridors found in $::env(FINAL_DB)"
}
puts "M7 corridors left free in the abstract: $corridors"
write_abstract_lef $views/hxe.lef

# NETLIST
# Fill, decap and tap cells have no signal pins and stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/hxe.v

# PARASITICS
# The kit's extraction rules hold a single process model, so the slow and fast corners share one extraction.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/hxe_slow.spef
if {![file exists $views/hxe_slow.spef]} {
  utl::error FLW 50 "no parasitics extracted from $::env(FINAL_DB), which must be routed"
}
file copy -force $views/hxe_slow.spef $views/hxe_fast.spef
