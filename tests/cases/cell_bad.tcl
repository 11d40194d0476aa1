read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# One routed signal net gets a strap on M8 and a wire across the die on M7, through every corridor.
set routed ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed $net
    break
  }
}
if {$routed eq ""} {
  utl::error FLW 70 "[$block getName] has no routed signal net to add wires to"
}
set net $routed
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint 20000 $y
$encoder addPoint 30000 $y
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint [expr {[$die xMin] + 100}] $y
$encoder addPoint [expr {[$die xMax] - 100}] $y
$encoder end
puts "wires added to [$net getName]"

write_db $::env(BAD_DB)
