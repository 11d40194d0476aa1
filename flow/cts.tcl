source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/fence.tcl

# The tree is built in a session of its own (flow/cts_tree.tcl). In one session, repair_design crashed once clock
# gates and tree buffers had been removed after the tree was built.
read_db $build/6_1_tree.odb
read_libraries
read_constraints $::env(SDC_FUNC)
set_dont_use_cells
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# Cells added since placement join the lane fences, so the names of the placed database are read.
set placed [odb::dbDatabase_create]
odb::read_db $placed $build/5_place.odb
set before {}
foreach inst [[[$placed getChip] getBlock] getInsts] {
  dict set before [$inst getName] 1
}
odb::dbDatabase_destroy $placed

# The SRAM clock pins, left unconnected by the tree session.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst findITerm clk] getNet] eq "NULL"} {
    lappend sram_clock_pins [$inst findITerm clk]
  }
}
if {[llength $sram_clock_pins] != 11} {
  utl::error FLW 33 "expected 11 unconnected SRAM clock pins, found [llength $sram_clock_pins]"
}

# CORE CLOCK PORT BUFFER
# A buffer at the pin drives the long wire up to the root of the tree, so the port's own driver sees a short net.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
insert_buffer -net core_clk -buffer_cell BUFx12_ASAP7_75t_SL \
  -location [list [expr {double([$pin_box xMin]) / $dbu}] 3.0] \
  -buffer_name clkbuf_port_core_clk -net_name clknet_port_core_clk

# Ungated clock nets are traced from a port through buffers. A leaf net drives a register clock pin. Nets that drive
# only clock gates are no leaves: they hang two or three buffers below the root, ahead of every register.
proc clock_leaf_nets {port} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $port] getNet]]
  set leaves {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# Each SRAM clock pin gets a leaf buffer of its own beside the pin, driven from the net two levels above the
# nearest leaf of the core tree. The SRAM is then clocked one buffer stage ahead of the registers around
# it, about 30 ps at SS and 20 ps at FF, which serves its 50 ps hold time and costs the paths into it
# setup slack that they have (219 ps at SS in release 1.1). The read paths gain as much.
set core_leaves {}
foreach net [clock_leaf_nets core_clk] {
  set driver [driver_location $net]
  if {[llength $driver]} {
    lappend core_leaves [list $net {*}$driver]
  }
}
foreach iterm $sram_clock_pins {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $core_leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_driver ""
  foreach candidate [$best getITerms] {
    if {[$candidate isOutputSignal]} {
      set leaf_driver [$candidate getInst]
    }
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set parent_driver ""
  foreach candidate [$parent getITerms] {
    if {[$candidate isOutputSignal]} {
      set parent_driver [$candidate getInst]
    }
  }
  if {$parent_driver eq "" || ![string match BUF* [[$parent_driver getMaster] getName]]} {
    utl::error FLW 31 "the net above leaf [$best getName] has no tree buffer driving it"
  }
  set parent [[$parent_driver findITerm A] getNet]
  if {[regexp {^(core_clk$|clknet_port_|clknet_0_)} [$parent getName]]} {
    utl::error FLW 35 "the net two levels above leaf [$best getName] is the port or root net [$parent getName]"
  }
  set macro [$iterm getInst]
  set name [string map {. _} [$macro getName]]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # The buffer starts just outside the macro's halo on the pin side and is legalized with the repair cells.
  set macro_box [$macro getBBox]
  set outside [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -3000 : 3000}]
  $buffer setLocation [expr {$pin_x + $outside}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "SRAM clock [$macro getName] on [$buffer getName], fed from [$parent getName]"
}

# GRAY POINTER LEAVES
# The five launch flops of each Gray pointer, and its five first synchronizer stages, share one leaf net, so
# that clock skew adds nothing to the spread of the bus (DR9).
proc share_leaf {pattern} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 5} {
    utl::error FLW 30 "expected 5 flops for $pattern, found [llength $flops]"
  }
  set counts {}
  foreach inst $flops {
    dict incr counts [[[$inst findITerm CLK] getNet] getName]
  }
  set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set leaf [[ord::get_db_block] findNet $leaf_name]
  set moved 0
  foreach inst $flops {
    set iterm [$inst findITerm CLK]
    if {[[$iterm getNet] getName] ne $leaf_name} {
      $iterm disconnect
      $iterm connect $leaf
      incr moved
    }
  }
  puts "Gray leaf $pattern: $leaf_name, $moved flops moved onto it"
}

foreach lane {0 1 2 3} {
  foreach bus {write_gray u_write_gray_sync.stage1 read_gray u_read_gray_sync.stage1} {
    share_leaf [format {^u_lane_rx%d\.%s\\?\[\d\\?\]$} $lane [string map {. \\.} $bus]]
  }
}

puts "Cells joined to lane fences after the tree: [join_fences $before]"
detailed_placement
check_placement -verbose

# TIMING REPAIR AFTER THE TREE
# The constraints are read again with propagated clocks, so port delays count from the mean arrival at the port registers.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
# The scan enable is left free during repair, so the shift paths from each scan flop to the next get hold repair as well.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# GATED BRANCHES AND SRAM CLOCKS
# Gated branches that reach their flops more than 20 ps after the ungated registers' median move one tree stage
# up, and those more than 10 ps ahead of it get delay buffers in front of their gates (flow/gated_branches.tcl).
# Then each SRAM clock moves up the register tree until it is 40 ps ahead of the registers launching into it, and
# no more than 70 ps ahead of the latest register, against the 80 ps skew limit (flow/sram_clocks.tcl).
source $::env(FLOW_DIR)/gated_branches.tcl
source $::env(FLOW_DIR)/sram_clocks.tcl
set before [instance_names]
balance_gate_branches core_clk BUFx2_ASAP7_75t_L 10 20 3 $reports/gate_balance.txt
place_sram_clocks 40 70 5 $reports/sram_clocks.txt
puts "Cells joined to lane fences after gate delay buffers: [join_fences $before]"
estimate_parasitics -placement

# CORE PORT REGISTERS
# The port budgets count from the mean clock arrival at the port registers (DR8). Registers more than 12 ps ahead
# of the mean get a buffer in front of their clock pins, one for the early pins of each leaf.
source $::env(FLOW_DIR)/port_registers.tcl
lassign [core_port_clock_pins] port_count port_pins other_clocks
set arrivals [lmap pin $port_pins {get_property $pin arrival_max_rise}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set early {}
foreach pin $port_pins arrival $arrivals {
  if {$arrival < $mean - 12} {
    dict lappend early [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
}
puts "Port registers: [llength $port_pins], mean arrival [format %.1f $mean] ps, early pins on [dict size $early] leaves"

# Without a name of our own, insert_buffer crashes in makeNewInstName.
set before [instance_names]
set index 0
foreach net [dict keys $early] {
  insert_buffer -net $net -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins [dict get $early $net]] \
    -buffer_name clkbuf_port_register_$index -net_name clknet_port_register_$index
  puts "Port register leaf $net: [llength [dict get $early $net]] pins on clkbuf_port_register_$index"
  incr index
}
puts "Cells joined to lane fences after port register buffers: [join_fences $before]"
estimate_parasitics -placement

# SCAN ORDER
# The chains are stitched again by leaf, now that the leaves and their arrivals are known (flow/scan_order.tcl).
# Leaves within 2 ps count as one arrival. On the 1.1 tree a strict order took the core chains from 36 to 90 mm
# of scan wire, and groups of 2 ps to 25 mm, with no step to a leaf more than 1.9 ps later.
source $::env(FLOW_DIR)/scan_order.tcl
set scan_leaf_tolerance 2.0
order_chains_by_leaf 8 $scan_leaf_tolerance $reports/scan_order.txt
estimate_parasitics -placement

# The scan enable reaches every scan flop. Held constant by case analysis during placement, it was never buffered.
set before [instance_names]
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
puts "Cells joined to lane fences after design repair: [join_fences $before]"
estimate_parasitics -placement

report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns

# Hold is repaired once, at global route, with a margin measured against the extraction. The tree stage's
# database holds no hold buffer, so it gives the hold slack of each endpoint class before repair (make hold-slack).
set before [instance_names]
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
puts "Cells joined to lane fences after repair: [join_fences $before]"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/cts_hold.txt

write_db $build/6_1_cts.odb
