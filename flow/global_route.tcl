source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/fence.tcl

read_db $build/6_1_cts.odb
read_libraries
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
# The scan enable is left free during repair, so the shift paths get hold repair as well.
unset_case_analysis [get_ports scan_en]
set_dont_use_cells
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL ROUTE
# The M7 corridors for the node buses are obstructions from the floorplan, so global routing counts only the free two thirds.
# The router weighs wire resistance (-resistance_aware). Without it, on the first gated 1.2 block, one trunk net of the
# core tree took a route whose resistance gave 72 ps of slew at the next buffer, and the latest register clock pin
# read 385.7 ps at SS against 331.2 with it, from the same tree (median 334.0 against 311.9). global_route takes the
# flag afresh at each call, so the incremental routes below name it too.
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 -resistance_aware -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR WITH ROUTED PARASITICS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# TIMING REPAIR
# A first slew repair gives timing repair sharp edges. Setup is repaired, then power is recovered, then hold, and
# all is legalized, so that the slew and capacitance repair below is the last step to change a net. Detailed
# routing took 6 ps of setup from the output slot select in release 1.0. The setup margin is 30 ps against the
# release goal of +25 ps at SS: at 15 ps the first gated 1.2 block stopped at +20.9 ps here.
set before [instance_names]
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 30 -repair_tns 100 -verbose

# VT RECOVERY
# An SLVT cell whose outputs keep more than 60 ps of setup slack moves to the LVT cell of the same footprint, and
# setup repair then mends any path that the swaps took below its margin. repair_timing -recover_power keeps no
# setup margin: on the 1.2 netlist it took the worst slack at this stage from 47.5 to 24.0 ps for 0.1% of the cell
# area, so cells are not downsized. The clock network's cells, the SLVT tree buffers and the clock gates, are held
# out, since their delay is the insertion delay and the port window.
set db [ord::get_db]
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(.+)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base]} continue
  if {[$inst isDoNotTouch] || [regexp {^(spare_|clkbuf|clkload)} [$inst getName]]} continue
  set lvt [$db findMaster ${base}_ASAP7_75t_L]
  if {$lvt eq "NULL"} continue
  set slack inf
  set clock 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
    set pin [get_pins -quiet [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack ne "INF"} {
      set slack [expr {min($slack, $pin_slack)}]
    }
  }
  if {!$clock && $slack > 60} {
    lappend candidates $inst $lvt
  }
}
foreach {inst lvt} $candidates {
  $inst swapMaster $lvt
}
puts "Vt recovery: [expr {[llength $candidates] / 2}] SLVT cells moved to LVT"
repair_timing -setup -setup_margin 30 -repair_tns 100 -verbose
report_worst_slack -max

# HOLD REPAIR
# The margins are the hold slack lost at FF from the end of this stage to the extraction of the routed block
# (p99.9 on the 1.1 block: 5.4 ps on shift paths, 5.7 ps on other flop inputs and ports, 10.1 ps at SRAM inputs),
# plus the ECO stage's 2 ps (make hold-loss). Shift paths are repaired first at their own margin, then the other
# paths at theirs with the scan input checks disabled. SRAM inputs are to keep 8 ps at FF after routing, since
# their hold times come from a typical view, so their clock pins take 10 ps more hold uncertainty during repair.
set shift_hold_margin 7.5
set hold_margin 8
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
write_db $build/6_2_global_route_pre_hold.odb
set_clock_uncertainty -hold 18 $sram_clock_pins
repair_timing -hold -hold_margin $shift_hold_margin -verbose
set scan_flops [get_lib_cells */SDFH*]
set_disable_timing -from CLK -to SI $scan_flops
repair_timing -hold -hold_margin $hold_margin -verbose
unset_disable_timing -from CLK -to SI $scan_flops
set_clock_uncertainty -hold 8 $sram_clock_pins
puts "Cells joined to lane fences after timing repair: [join_fences $before]"
global_route -start_incremental -resistance_aware
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# SETUP AFTER HOLD
# On the gated block the hold buffers, the legalization and the route of the nets they touched took setup from
# 38.9 to 16.2 ps, on paths whose cells did not move. Setup is repaired again at the same margin; run on that
# stage's database it resized 19 cells, 18 of them Vt swaps, for 32.3 ps and no change to hold. Any cell it adds
# or resizes is legalized with every other cell locked, as in the slew rounds below.
set before [instance_names]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 30 -repair_tns 100 -verbose
puts "Cells joined to lane fences after the second setup repair: [join_fences $before]"
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental -resistance_aware
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -resistance_aware -congestion_report_file $reports/congestion_setup.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# SLEW AND CAPACITANCE REPAIR
# In release 1.0 this came before hold repair, whose buffers and legalization lengthened nets after it, and one
# net came out over the slew limit once routed. Now only the cells that the repair adds or resizes are legalized,
# with every other cell locked, and the round repeats until the repair changes nothing. The margin of 15% covers
# the detours of detailed routing. A scan_mode net that read under the limit here came out 7.4 ps over it once
# routed and extracted.
for {set round 1} {$round <= 8} {incr round} {
  set before [instance_names]
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin 15 -cap_margin 15
  set_case_analysis 0 [get_ports scan_mode]
  set added [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $before]}]
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  puts "Slew repair round $round: $added cells added, $resized resized"
  if {$added == 0 && $resized == 0} break
  puts "Cells joined to lane fences after slew repair: [join_fences $before]"

  # Only cells that are new or resized may move.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental -resistance_aware
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -resistance_aware -congestion_report_file $reports/congestion_slew_$round.rpt
  estimate_parasitics -global_routing
}
# Each round legalizes its buffers among locked cells, which can put one a few sites away and lengthen its net
# again. In the first run the rounds added 27, 5, 2 and 1 cells. Should the last round still change a cell, the
# ECO stage judges the routed and extracted block.
if {$round > 8} {
  utl::warn FLW 60 "slew repair still changed cells in the eighth round"
}
check_placement -verbose
global_connect
check_supplies
report_check_types -max_slew -max_capacitance -violators

# ASAP7's technology LEF has no antenna rules, so there is nothing for repair_antennas to act on.
estimate_parasitics -global_routing
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/grt_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/grt_hold.txt

write_db $build/6_2_global_route.odb
