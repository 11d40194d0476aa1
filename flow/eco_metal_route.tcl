source $::env(FLOW_DIR)/common.tcl
set_thread_count 4
set eco_dir $::env(ECO_DIR)
set step $::env(ECO_STEP)
file mkdir $eco_dir

proc write_lines {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

# PATCH
# The edits run on the start database. A net whose pins changed loses its wires and is routed again. Every other
# net keeps its wiring, and no cell may be added, removed, moved or resized.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names "PIN/[$bterm getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set states [$inst getName] [list $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $states
}

if {$step eq "patch"} {
  read_db $::env(ECO_START)
  set block [ord::get_db_block]
  set pins_before [net_pins $block]
  set cells_before [cell_states $block]
  write_def $eco_dir/start.def

  # EDITS
  source $::env(ECO_EDITS)

  # CHANGED NETS
  set pins_after [net_pins $block]
  set changed {}
  set removed {}
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend changed $name
    }
  }
  dict for {name pins} $pins_before {
    if {![dict exists $pins_after $name]} {
      lappend removed $name
    }
  }
  if {[llength $changed] + [llength $removed] == 0} {
    utl::error FLW 90 "$::env(ECO_EDITS) changes no connection"
  }
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      utl::error FLW 91 "$name is a supply or special net, which a metal-only ECO does not route"
    }
  }

  # CELLS
  set cells_after [cell_states $block]
  set differing {}
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
      lappend differing $name
    }
  }
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      lappend differing $name
    }
  }
  if {[llength $differing]} {
    utl::error FLW 92 "the edits add, remove, move or resize [llength $differing] cells, first [lrange $differing 0 4]"
  }

  foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO patch: [llength $changed] nets changed, [llength $removed] removed, [dict size $cells_after] cells unchanged"
  puts "ECO changed nets: $changed"
  write_lines $eco_dir/changed_nets.txt $changed
  write_lines $eco_dir/removed_nets.txt $removed
  write_db $eco_dir/patched.odb
  write_def $eco_dir/patched.def
}

# ROUTE
# The scratch design comes from DEF in a fresh session, since the router has crashed on a database whose nets
# were made special in place. Only the changed nets are regular, so nothing else is routed.
if {$step eq "route"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $eco_dir/scratch.def
  set block [ord::get_db_block]
  set file [open $eco_dir/changed_nets.txt]
  set changed [split [string trim [read $file]] "\n"]
  close $file
  set regular [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : [$net getName]}}]
  if {[lsort $regular] ne [lsort $changed]} {
    utl::error FLW 93 "scratch design routes [llength $regular] nets, the ECO changed [llength $changed]"
  }

  # KEEPOUTS
  # Held nets are special wiring here, and the router does not check corner spacing against them, while the
  # checker of the whole database does. Each such marker of an earlier round is a keepout on its layer, which the
  # changed nets route round (flow/eco_keepouts.py).
  if {[file exists $eco_dir/keepouts.txt]} {
    set file [open $eco_dir/keepouts.txt]
    foreach line [split [string trim [read $file]] "\n"] {
      if {$line eq ""} continue
      lassign $line layer x0 y0 x1 y1
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    }
    close $file
  }

  set_routing_layers -signal M2-M7 -clock M4-M7
  # The flow's ECO brings guides from a global route of the whole block, the metal-only ECO routes its few nets here
  if {[file exists $eco_dir/scratch.guide]} {
    read_guides $eco_dir/scratch.guide
  } else {
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -resistance_aware -congestion_report_file $eco_dir/congestion.rpt -verbose
  }

  # DETAILED ROUTE
  # With the stock rounds, a tie net in the crowded east corner kept two shorts against its fixed neighbours after
  # 20 rounds. Here every round puts a cost of 512 on fixed shapes, and after three rounds that rip up every net,
  # the rounds leave the guides and rip up only nets with markers. That routed the same eight nets clean in four
  # rounds, while the tie net alone still kept two shorts, which stop the step below. The fields of step_dr: size,
  # offset, maze rounds, DRC, marker and fixed-shape costs, marker decay, rip-up mode (1 every net, 0 nets with
  # markers), follow guides. Each pin gets at least eight access points: on the second 1.2 release run's block
  # the tie-low net of REVISION bit 0 kept 4 M2 markers against a held wire that ends on the track of the tie
  # cell's pin access, and with eight access points a pin the same route left none.
  detailed_route -single_step_dr -output_drc $eco_dir/route_drc.rpt -verbose 1 -min_access_points 8
  drt::step_dr 7 0 3 8 0 512 1.0 1 true
  drt::step_dr 7 -2 3 8 32 512 0.95 1 true
  drt::step_dr 7 -5 3 8 32 512 0.95 1 true
  foreach offset {0 -2 -4 -6 0 -3 -5 0 -2 -4 -6 0 -3 -5 0 -2 -4} {
    if {[drt::detailed_route_num_drvs] == 0} break
    drt::step_dr 7 $offset 8 16 64 512 0.95 0 false
  }
  drt::step_end
  set markers [drt::detailed_route_num_drvs]
  puts "ECO route: $markers markers left by the detailed router"

  set unrouted {}
  foreach name $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted]} {
    utl::error FLW 94 "[llength $unrouted] changed nets have no wire after routing: $unrouted"
  }
  # Every other wire is fixed here, so each marker lies on a changed net and would go into the final design.
  if {$markers > 0} {
    write_def $eco_dir/routed_with_markers.def
    utl::error FLW 99 "the detailed router left $markers markers on the changed nets, see $eco_dir/route_drc.rpt"
  }
  write_def $eco_dir/routed.def
}

# SPLICE
# The new wires go into the patched database, which still holds every other wire as the start had it.
if {$step eq "splice"} {
  read_db $eco_dir/patched.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set eco_wires {}
  source $eco_dir/wires.tcl
  # In an ECO of the flow the nets in the window around new cells and markers keep their wires up to here
  if {[file exists $eco_dir/cleared_nets.txt]} {
    set file [open $eco_dir/cleared_nets.txt]
    foreach name [split [string trim [read $file]] "\n"] {
      if {$name eq ""} continue
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        utl::error FLW 98 "window net $name has no wire in the patched database"
      }
      odb::dbWire_destroy [$net getWire]
    }
    close $file
  }

  set encoder [odb::dbWireEncoder]
  foreach {name paths} $eco_wires {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 95 "routed net $name is not in the patched database"
    }
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 96 "$name still has a wire in the patched database"
    }
    if {![llength $paths]} continue
    $encoder begin [odb::dbWire_create $net]
    foreach path $paths {
      $encoder newPath [$tech findLayer [lindex $path 0]] ROUTED
      foreach item [lrange $path 1 end] {
        switch [lindex $item 0] {
          point {
            $encoder addPoint {*}[lrange $item 1 end]
          }
          rect {
            $encoder addRect {*}[lrange $item 1 end]
          }
          via {
            set via [$tech findVia [lindex $item 1]]
            if {$via ne "NULL"} {
              $encoder addTechVia $via
              continue
            }
            set via [$block findVia [lindex $item 1]]
            if {$via eq "NULL"} {
              utl::error FLW 97 "via [lindex $item 1] of $name is not in the patched database"
            }
            $encoder addVia $via
          }
        }
      }
    }
    $encoder end
  }
  puts "ECO splice: [expr {[llength $eco_wires] / 2}] nets given their new wires"
  write_db $eco_dir/final.odb
  write_def $eco_dir/final.def
  check_placement -verbose
  puts "ECO splice: placement checked"
}

# DRC
# The router's own checker on a whole database, for the comparison of the final design with its start.
if {$step eq "check"} {
  read_db $::env(ECO_CHECK_DB)
  drt::check_drc -output_file $::env(ECO_CHECK_REPORT)
}

# The same checker in the window of the changed nets: the cells on them and 3 um round those. The start is checked
# in the window that the final database wrote.
if {$step eq "window"} {
  read_db $::env(ECO_CHECK_DB)
  set block [ord::get_db_block]
  set box_file $eco_dir/window_box.txt
  if {$::env(ECO_CHECK_DB) eq "$eco_dir/final.odb"} {
    set margin [expr {3 * [$block getDbUnitsPerMicron]}]
    set file [open $eco_dir/changed_nets.txt]
    set window {}
    foreach name [split [string trim [read $file]] "\n"] {
      set net [$block findNet $name]
      foreach box [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}] {
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$window eq ""} {
          set window $corners
        } else {
          lassign $window x0 y0 x1 y1
          set window [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
                        [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
        }
      }
    }
    close $file
    lassign $window x0 y0 x1 y1
    write_lines $box_file [list [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]]
  }
  set file [open $box_file]
  set window [string trim [read $file]]
  close $file
  puts "ECO window: $window"
  drt::check_drc -box $window -output_file $::env(ECO_CHECK_REPORT)
}
