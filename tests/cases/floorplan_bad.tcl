read_db build/hxe/5_place.odb
set block [ord::get_db_block]

# A halo macro turned to face west, away from reconstruction.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

# A lane clock pin moved to the east edge.
set die [$block getDieArea]
foreach pin [[$block findBTerm lane0_clk] getBPins] {
  foreach box [$pin getBoxes] {
    set layer [$box getTechLayer]
    set height [$box getDY]
  }
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create [$block findBTerm lane0_clk]]
odb::dbBox_create $pin $layer [expr {[$die xMax] - 100}] 20000 [$die xMax] [expr {20000 + $height}]
$pin setPlacementStatus PLACED

# One scan flop dropped from its chain.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db build/hxe/floorplan_bad.odb
