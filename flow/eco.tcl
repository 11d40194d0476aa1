source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/fence.tcl

# The limits and the slew round read the database of the last route of the stage.
if {$::env(ECO_STEP) in {limits slew}} {
  read_db $::env(ECO_DB)
} else {
  read_db $build/6_3_route.odb
}
read_libraries
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
# The scan enable is left free, so the shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]
set_dont_use_cells
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7

# ROUTED PARASITICS
# Extraction reorders the wires of every net in the database, and the router's checker then read 77,325 markers
# on the written block against 215 on the routed one. So it runs in a session of its own that writes only the SPEF.
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/6_3_route.spef
  exit
}

# LIMITS AFTER THE ROUTE
# The extraction of each route of the stage is judged against the slew and capacitance limits, with the scan
# mode free. A pin over them takes the slew round below (flow/eco_stage.sh). Sign-off extracts and judges the
# block itself.
if {$::env(ECO_STEP) eq "limits"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/6_4_eco.spef
  read_spef -corner slow $build/6_4_eco.spef
  read_spef -corner fast $build/6_4_eco.spef
  unset_case_analysis [get_ports scan_mode]
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set log [utl::teeStringEnd]
  set report $reports/eco_limits_$::env(ECO_ROUND).rpt
  set file [open $report w]
  puts $file $log
  close $file
  puts "ECO: [regexp -all {VIOLATED} $log] pins over the slew or capacitance limit after route $::env(ECO_ROUND), see $report"
  # Timing after the route, with the SRAM clock pins' 8 ps more hold uncertainty of the decision below
  set_case_analysis 0 [get_ports scan_mode]
  set setup_slack [worst_slack -max]
  set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
  set_clock_uncertainty -hold 16 $sram_clock_pins
  set hold_slack [worst_slack -min]
  puts "ECO: after route $::env(ECO_ROUND), setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"
  exit
}

# PROCEDURES
# EXTRACTED SLEW
# The release run's extraction read two nets over the slew limit that the placement estimates read under it: a
# 67 um net whose AOI21x1 driver is over the limit at its own pin, and the far end of a fanout-81 select net whose
# BUFx10 meets the limit at its pin. A buffer goes beside a driver that is over the limit, and otherwise at the
# centre of the loads as far from the driver as the nearest load that is over, driving those loads.
proc buffer_limit_misses {buffer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  unset_case_analysis [get_ports scan_mode]
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set log [utl::teeStringEnd]
  set_case_analysis 0 [get_ports scan_mode]
  set over {}
  foreach line [split $log \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        utl::error FLW 116 "pin $name of the limit report not found"
      }
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend over [[$iterm getNet] getName] $iterm
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 117 "unparsed line of the limit report: $line"
    }
  }
  set slew_buffers 0
  dict for {name iterms} $over {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} {
      utl::error FLW 118 "net $name is over a limit and has a port or no cell driver"
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    if {[lsearch -exact $iterms $driver] >= 0} {
      set far $loads
      set x $driver_x
      set y $driver_y
      set cell BUFx4_ASAP7_75t_L
    } else {
      set reach inf
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] - load_x load_y
        set reach [expr {min($reach, abs($load_x - $driver_x) + abs($load_y - $driver_y))}]
      }
      set far {}
      set x 0
      set y 0
      foreach iterm $loads {
        lassign [$iterm getAvgXY] - load_x load_y
        if {abs($load_x - $driver_x) + abs($load_y - $driver_y) >= $reach} {
          lappend far $iterm
          set x [expr {$x + $load_x}]
          set y [expr {$y + $load_y}]
        }
      }
      set x [expr {$x / [llength $far]}]
      set y [expr {$y / [llength $far]}]
      set cell BUFx6f_ASAP7_75t_L
    }
    # insert_buffer crashes in naming when given no names
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set sta_net [get_nets [string map {\\ ""} $name]]
    if {[llength $far] == [llength $loads]} {
      insert_buffer -buffer_cell $cell -net $sta_net -location $location -buffer_name $buffer_name -net_name $buffer_name
    } else {
      set pins {}
      foreach iterm $far {
        lappend pins [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      }
      insert_buffer -buffer_cell $cell -net $sta_net -load_pins $pins -location $location -buffer_name $buffer_name \
        -net_name $buffer_name
    }
    puts [format "ECO: %s over a limit at %d pins, %s at (%.2f, %.2f) um drives %d of its %d loads" $name \
      [llength $iterms] $cell {*}$location [llength $far] [llength $loads]]
    incr slew_buffers
  }
  return $slew_buffers
}

# The guides of the routed block, which every net whose pins the repair leaves in place follows when the block is
# routed again, and the place and master of each cell before the repair
proc start_repair {eco_dir} {
  global places masters
  file mkdir $eco_dir
  write_guides $eco_dir/start.guide
  set places {}
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

# WRITE THE REPAIR
# Only new and resized cells are legalized. The first run let legalization move their neighbours too, and
# 2,022 nets lost their wires.
proc write_repair {eco_dir round} {
  global places masters reports
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets of new, resized or moved cells take new guides for the route of the whole block (flow/eco_route.sh).
  set touched {}
  set added 0
  set resized 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
      incr added
    } else {
      if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
      }
      if {[dict get $places $name] ne [$inst getLocation]} {
        incr moved
      }
    }
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "ECO: $added cells added, $resized resized, $moved moved, [dict size $touched] nets with changed or moved pins"
  check_placement -verbose
  global_connect
  check_supplies

  # The routing step reads these
  set file [open $eco_dir/touched_nets.txt w]
  foreach name [lsort [dict keys $touched]] {
    puts $file $name
  }
  close $file
  write_db $eco_dir/patched.odb

  # GUIDES
  # The nets whose pins changed take their guides from a global route of the whole repaired block, after the
  # database is written.
  set_global_routing_layer_adjustment M2-M7 0.25
  pin_access
  global_route -congestion_iterations 50 -resistance_aware -congestion_report_file $reports/congestion_eco_$round.rpt

  write_guides $eco_dir/route.guide
}

# SLEW ROUND
# A pin over a limit after a route of the stage takes a buffer by the rule above, on that route's extraction, and
# the block is routed again whole. In the first 3.0 layout run the route after the repair took a select net of
# 92 loads, whose loads had all read under 280 ps on the detailed route's extraction, to 340 ps at 21 of them.
if {$::env(ECO_STEP) eq "slew"} {
  read_spef -corner slow $build/6_4_eco.spef
  read_spef -corner fast $build/6_4_eco.spef
  start_repair $::env(ECO_DIR)
  set before [instance_names]
  set buffers [buffer_limit_misses eco_slew_round$::env(ECO_ROUND)]
  puts "ECO: $buffers buffers for nets over a limit after route $::env(ECO_ROUND)"
  if {$buffers == 0} {
    utl::error FLW 128 "the limits after route $::env(ECO_ROUND) were missed, but no net was found to buffer"
  }
  puts "Cells joined to lane fences: [join_fences $before]"
  write_repair $::env(ECO_DIR) $::env(ECO_ROUND)
  exit
}

read_spef -corner slow $build/6_3_route.spef
read_spef -corner fast $build/6_3_route.spef
report_worst_slack -max
report_worst_slack -min

# DECISION
# The ECO is judged on the extraction of the routed block. With nothing over a limit, no slack below zero and no
# marker, the routed database stands. SRAM inputs are to keep 8 ps of hold at FF, as at global route, so their
# clock pins take 8 ps more hold uncertainty in this session.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_clock_uncertainty -hold 16 $sram_clock_pins
set block [ord::get_db_block]
# The scan mode is left free for the limits, so that its net, held constant in the functional mode, is judged too.
unset_case_analysis [get_ports scan_mode]
set electrical [sta::max_slew_violation_count]
incr electrical [sta::max_capacitance_violation_count]
set_case_analysis 0 [get_ports scan_mode]
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts "ECO: $electrical slew and capacitance misses, setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"
# A marker that the detailed router left calls for the ECO too, whose route of the whole block clears it.
set markers 0
set file [open $reports/route_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $file
puts "ECO: $markers markers left by the detailed router"
if {$electrical == 0 && $setup_slack >= 0 && $hold_slack >= 0 && $markers == 0} {
  puts "ECO: nothing to repair, the routed database stands"
  write_db $::env(ECO_OUT)
  exit
}

# The power grid is kept as designed. In release 1.1 this stage removed a VDD via stack that a marker touched beside
# crowded input hold buffers at the east edge. A marker against a supply shape is now routed again like any other,
# and the stage fails if the router cannot clear it.

# REPAIR
start_repair $::env(ECO_DIR)
set before [instance_names]
puts "ECO: [buffer_limit_misses eco_slew] buffers for nets over a limit in the extraction"

# SLEW
# The limits are judged on the extraction, with the scan mode free, and the nets over them buffered above. In
# release 1.0 and 1.1 repair_design followed on placement estimates with a 20% margin and the tool's wire length
# limit, since it reads no SPEF (EST-0027) and with wire load models had missed a 128 um scan_mode net. On the 1.2
# routed block, whose extraction read no pin over a limit, that put 12 buffers on 6 nets, and the router left 16
# and then 25 markers in their windows in two rounds. The repair now runs with no margin and a 1,000 um wire
# length limit, so that it buffers only nets that the placement estimates read over a limit themselves (one on
# that block). It is not left out: without it repair_timing below crashed at its first resize (signal 11 in
# grt::GlobalRouter::addDirtyNet), with or without the guides written above.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 0 -cap_margin 0 -max_wire_length 1000
set_case_analysis 0 [get_ports scan_mode]
read_spef -corner slow $build/6_3_route.spef
read_spef -corner fast $build/6_3_route.spef

# Detailed routing from the guides moves slack by a few ps, which the margins cover. The setup margin is the release
# goal's 25 ps and 5 more: on the first routed gated block the extraction read -13.9 ps against +16.2 at global
# route, on a path launched from a gated branch, and a 10 ps margin ended at +19.4. The hold margin is 8 ps. At 2 ps,
# on the 1.2 block, 27 hold buffers took the extraction's -4.5 ps to +2.1 on this session's parasitics, and after
# their legalization and the route of the whole block the extraction read -3.3 ps; that route moved hold at FF by
# up to 3.5 ps at input ports, 3.9 ps at SRAM inputs and 6.6 ps at other flop inputs (make hold-loss).
repair_timing -setup -setup_margin 30 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 8 -verbose
puts "Cells joined to lane fences: [join_fences $before]"

write_repair $::env(ECO_DIR) 1
