source $::env(FLOW_DIR)/common.tcl
# The route of the whole repaired block takes the detailed routing stage's twelve threads and rounds, since the
# router's result depends on the thread count.
set_thread_count 12
set eco_dir $::env(ECO_DIR)

# WHOLE-BLOCK ROUTE
# The repaired block loses every signal wire and is routed again from the guides of flow/eco_def.py full_guides:
# unchanged nets follow the guides they were first routed from, nets with changed or moved pins those of the
# repaired block's global route. The supply nets keep their special wiring.
read_db $eco_dir/patched.odb
read_libraries
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  $net clearGuides
}
puts "ECO reroute: $cleared signal nets lose their wires"
set_routing_layers -signal M2-M7 -clock M4-M7
read_guides $eco_dir/full.guide

detailed_route \
  -droute_end_iter 20 \
  -output_drc $eco_dir/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# The router's report holds one 'violation type' line a marker, and the stage fails on any.
if {![file exists $eco_dir/route_drc.rpt]} {
  utl::error FLW 125 "the detailed router wrote no marker report"
}
set file [open $eco_dir/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "ECO reroute: $markers markers left by the detailed router"
if {$markers > 0} {
  utl::error FLW 126 "the route of the repaired block left $markers markers, see $eco_dir/route_drc.rpt"
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  utl::error FLW 127 "$unrouted nets have no wire after the route of the repaired block"
}
write_db $::env(ECO_OUT)
