source $::env(FLOW_DIR)/common.tcl

read_db $build/5_2_scan_stitch.odb
read_libraries
read_constraints $::env(SDC_FUNC)
check_constraints $reports/place_check_setup.txt
set_dont_use_cells
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set block [ord::get_db_block]

# REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
# Both test ports are constants under the mode's case analysis, and buffer_ports and repair_design pass over
# constant nets. One buffer then drove scan_mode to reset synchronizers across the die at 327 ps of slew, so the
# ports are free for the port buffers and the repair.
unset_case_analysis [get_ports {scan_mode scan_en}]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design

# Synthesis leaves one tie cell for each constant, and after port buffering the tie-low cell drove the buffers
# of all constant outputs along the east edge at 1.8 ns of slew. Each load now gets a tie cell beside it.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# Buffers added on nets inside a lane fence join its group, so legalization keeps them beside their cells.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL"} {
        dict set groups [$group getName] $group
      }
    }
  }
  if {[dict size $groups] == 1} {
    [lindex [dict values $groups] 0] addInst $inst
  }
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

write_db $build/5_place.odb
write_def $build/5_place.def
