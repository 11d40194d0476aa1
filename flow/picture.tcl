source $::env(FLOW_DIR)/common.tcl

read_db $build/5_place.odb
set block [ord::get_db_block]

# PLACEMENT OUTLINES
# One line a shape: its group and its box in database units, for the picture script.
set file [open $build/place_shapes.txt w]
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macro
  } elseif {![regexp {^u_([a-z_]+?)[0-9]*\.} [$inst getName] -> group]} {
    set group other
  }
  set box [$inst getBBox]
  puts $file "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set m7 [[ord::get_db_tech] findLayer M7]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    puts $file "corridor [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $file
