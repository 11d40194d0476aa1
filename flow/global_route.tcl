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
# all is legalized; closing rounds then repair slew, setup and hold together until a round changes no cell. The
# setup margin is 40 ps against the release goal of +25 ps at SS: the 1.2 release run's extraction read 11.5 ps
# less than the end of this stage (+31.1 ps at a 30 ps margin, +19.6 extracted), and at 15 ps the first gated 1.2
# block stopped at +20.9 ps here.
set setup_margin 40
# Cells that are new or resized since the snapshot, here those that the repairs and the Vt recovery below add or
# resize, are legalized with every other cell locked. In the 1.2 release run the hold buffers were legalized with
# every cell free: cells moved up to 91.9 um, the wire length grew 3%, and setup fell from 43.5 to 6.9 ps and hold
# from 7.5 to 0.8 ps with the nets routed again.
proc snapshot {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
proc changed_cells {masters} {
  set added [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $masters]}]
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  return [list $added $resized]
}
proc legalize_changed {masters report} {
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
  global_route -end_incremental -resistance_aware -congestion_report_file $report
  estimate_parasitics -global_routing
}

set masters [snapshot]
set before [instance_names]
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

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
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
report_worst_slack -max

# HOLD REPAIR
# The margins are the hold slack lost at FF from the end of this stage to the extraction of the routed block
# (p99.9 on the 1.1 block: 5.4 ps on shift paths, 5.7 ps on other flop inputs and ports, 10.1 ps at SRAM inputs),
# plus the ECO stage's 2 ps (make hold-loss). Shift paths are repaired first at their own margin, then the other
# paths at theirs with the scan input checks disabled. SRAM inputs are to keep 8 ps at FF after routing, since
# their hold times come from a typical view, so their clock pins take 12 ps more hold uncertainty during repair:
# the 10.1 ps of loss and 2 ps over the ECO stage's 8.
set shift_hold_margin 7.5
set hold_margin 8
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set scan_flops [get_lib_cells */SDFH*]
proc repair_hold {} {
  global shift_hold_margin hold_margin sram_clock_pins scan_flops
  set_clock_uncertainty -hold 20 $sram_clock_pins
  repair_timing -hold -hold_margin $shift_hold_margin -verbose
  set_disable_timing -from CLK -to SI $scan_flops
  repair_timing -hold -hold_margin $hold_margin -verbose
  unset_disable_timing -from CLK -to SI $scan_flops
  set_clock_uncertainty -hold 8 $sram_clock_pins
}

write_db $build/6_2_global_route_pre_hold.odb
repair_hold
puts "Cells joined to lane fences after timing repair: [join_fences $before]"
legalize_changed $masters $reports/congestion_repair.rpt
report_worst_slack -max
report_worst_slack -min

# CLOSING ROUNDS
# Each round repairs slew and capacitance, then setup, then hold, on the parasitics of the last route, and
# legalizes what it changed among locked cells. The rounds repeat until one changes no cell, so that the stage
# ends with its margins met on its own final route. The slew and capacitance margin of 15% covers the detours of
# detailed routing: a scan_mode net that read under the limit here came out 7.4 ps over it once routed and
# extracted, so the scan mode is free for that repair. In release 1.0 the slew repair came before hold repair,
# whose buffers and legalization lengthened nets after it, and one net came out over the slew limit once routed.
# Setup repair after hold: on the gated block the hold buffers, the legalization and the route of the nets they
# touched took setup from 38.9 to 16.2 ps on paths whose cells did not move.
for {set round 1} {$round <= 8} {incr round} {
  set masters [snapshot]
  set before [instance_names]
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin 15 -cap_margin 15
  set_case_analysis 0 [get_ports scan_mode]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  repair_hold
  lassign [changed_cells $masters] added resized
  puts "Closing round $round: $added cells added, $resized resized"
  if {$added == 0 && $resized == 0} break
  puts "Cells joined to lane fences in closing round $round: [join_fences $before]"
  legalize_changed $masters $reports/congestion_close_$round.rpt
  report_worst_slack -max
  report_worst_slack -min
}
# Should the last round still change a cell, the ECO stage judges the routed and extracted block.
if {$round > 8} {
  utl::warn FLW 60 "the closing rounds still changed cells in the eighth round"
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
