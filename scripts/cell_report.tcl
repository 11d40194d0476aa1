set database $::env(REPORT_DB)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set max_slvt_share 0.35
set rows {}
set failures 0

proc item {name figure bound result} {
  global rows failures
  lappend rows [list $name $figure $bound $result]
  if {[string match FAIL* $result]} {
    incr failures
  }
}

proc area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Fill, decap and tap cells have no signal pins.
proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# THRESHOLD VOLTAGES
set counts {LVT 0 RVT 0 SLVT 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> suffix]} {
    dict incr unknown [$master getName]
    continue
  }
  dict incr counts [dict get {L LVT R RVT SL SLVT} $suffix]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
foreach vt {SLVT LVT RVT} {
  set count [dict get $counts $vt]
  set share [expr {$cells ? double($count) / $cells : 0.0}]
  set figure [format "%.1f%% (%d of %d cells)" [expr {100 * $share}] $count $cells]
  if {$vt eq "SLVT"} {
    set result [expr {$cells && $share <= $max_slvt_share ? "PASS" : "FAIL"}]
    item slvt_share $figure "at most [expr {round(100 * $max_slvt_share)}]%" $result
  } else {
    item [string tolower $vt]_share $figure - info
  }
}
if {[dict size $unknown]} {
  item threshold_voltage "[dict size $unknown] masters of no known threshold voltage: [lrange [dict keys $unknown] 0 4]" - FAIL
}

# UTILIZATION
# Cells, taps and macros over the core. Fill and decap cells are left out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || ![physical_only $master]} {
    set cell_area [expr {$cell_area + [area $master]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
item utilization [format "%.1f%% (cells %.0f um2 and macros %.0f um2 over a core of %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area] - info

# SIGNAL WIRES
# Each wire is decoded into boxes: segments widened by their layer's width, via shapes and patches.
set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcodes [set ::odb::dbWireDecoder_$name] $name
}

set decoder [odb::dbWireDecoder]

proc wire_boxes {wire} {
  global opcodes decoder
  set boxes {}
  $decoder begin $wire
  set layer ""
  set point {}
  while {1} {
    set op [dict get $opcodes [$decoder next]]
    switch $op {
      END_DECODE {
        break
      }
      PATH - VWIRE {
        set layer [$decoder getLayer]
        set point {}
      }
      JUNCTION - SHORT {
        set layer [$decoder getLayer]
        set point [$decoder getPoint]
      }
      POINT - POINT_EXT {
        set next [lrange [$decoder getPoint] 0 1]
        if {[llength $point]} {
          lassign $point x0 y0
          lassign $next x1 y1
          set half [expr {[$layer getWidth] / 2}]
          lappend boxes [list $layer [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
            [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}] [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        }
        set point $next
      }
      VIA - TECH_VIA {
        set via [expr {$op eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $point x y
        foreach box [$via getBoxes] {
          lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 0]
        }
        set layer [$decoder getLayer]
      }
      RECT {
        # The patch offsets are not readable from Tcl, so a patch counts as one wire width around its point.
        lassign $point x y
        set half [expr {[$layer getWidth] / 2}]
        lappend boxes [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] 0]
      }
    }
  }
  return $boxes
}

# M7 track pattern
set m7 [$tech findLayer M7]
set tracks [lsort -integer -unique [[$block findTrackGrid $m7] getGridX]]
set track_origin [lindex $tracks 0]
set track_step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set track_count [llength $tracks]
set regular 1
set index 0
foreach x $tracks {
  if {$x != $track_origin + $index * $track_step} {
    set regular 0
  }
  incr index
}
set track_half [expr {[$m7 getWidth] / 2}]

# Signal nets: every net with two or more pins must be routed.
set nets 0
set unrouted {}
set lengths {}
set high_layers {}
set used_tracks {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2} {
    incr nets
    if {$wire eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  set boxes {}
  if {$wire ne "NULL"} {
    set boxes [wire_boxes $wire]
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne "NULL"} {
        lappend boxes [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] \
          [expr {max([$sbox getDX], [$sbox getDY])}]]
      }
    }
  }
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1 length
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    dict incr lengths $name $length
    if {[$layer getRoutingLevel] > [$m7 getRoutingLevel]} {
      dict set high_layers $name 1
    }
    if {$layer eq $m7} {
      set first [expr {int(floor(double($x0 - $track_half - $track_origin) / $track_step)) + 1}]
      set last [expr {int(ceil(double($x1 + $track_half - $track_origin) / $track_step)) - 1}]
      for {set index [expr {max($first, 0)}]} {$index <= min($last, $track_count - 1)} {incr index} {
        dict set used_tracks $index 1
      }
    }
  }
}

# M7 corridors from the floorplan obstructions
set corridor_tracks {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  for {set index 0} {$index < $track_count} {incr index} {
    set x [expr {$track_origin + $index * $track_step}]
    if {$x - $track_half >= [$box xMin] && $x + $track_half <= [$box xMax]} {
      dict set corridor_tracks $index 1
    }
  }
}

# ROUTING ITEMS
# On an unrouted or partly routed database no routing item can be judged, so each of them fails.
set routed [expr {$nets > 0 && [llength $unrouted] == 0}]
item signal_routing "[expr {$nets - [llength $unrouted]}] of $nets signal nets routed" all \
  [expr {$routed ? "PASS" : "FAIL [llength $unrouted] nets unrouted, first [lrange $unrouted 0 2]"}]

set layers [lsort -dictionary [dict keys $lengths]]
if {!$routed} {
  item signal_layers [expr {[llength $layers] ? [join $layers {, }] : "no wires"}] "M1 to M7" "FAIL not routed"
} else {
  item signal_layers [join $layers {, }] "M1 to M7" \
    [expr {[dict size $high_layers] ? "FAIL wires on [join [dict keys $high_layers] {, }]" : "PASS"}]
}

set free [expr {$track_count - [dict size $used_tracks]}]
set figure [format "%.1f%% (%d of %d tracks without a signal wire)" [expr {100.0 * $free / $track_count}] $free $track_count]
if {!$routed} {
  item m7_free_tracks $figure "at least 1/3" "FAIL not routed"
} elseif {!$regular} {
  item m7_free_tracks $figure "at least 1/3" "FAIL M7 tracks not on one pitch"
} else {
  item m7_free_tracks $figure "at least 1/3" [expr {3 * $free >= $track_count ? "PASS" : "FAIL"}]
}

set corridor_used 0
foreach index [dict keys $corridor_tracks] {
  if {[dict exists $used_tracks $index]} {
    incr corridor_used
  }
}
set figure "$corridor_used of [dict size $corridor_tracks] corridor tracks with a signal wire"
if {!$routed} {
  item m7_corridors $figure none "FAIL not routed"
} else {
  item m7_corridors $figure none [expr {[dict size $corridor_tracks] && !$corridor_used ? "PASS" : "FAIL"}]
}

# TABLE
set verdict [expr {$failures ? "FAIL" : "PASS"}]
set file [open $report_dir/cell_report.txt w]
puts $file "Cells, utilization and routing layers, generated by scripts/cell_report.tcl"
puts $file "database $database"
puts $file ""
set format "%-18s %-70s %-14s %s"
puts $file [format $format item figure bound result]
foreach row $rows {
  puts $file [format $format {*}$row]
}
puts $file ""
puts $file "signal wire length by layer (um)"
foreach layer $layers {
  puts $file [format "  %-4s %12.1f" $layer [expr {double([dict get $lengths $layer]) / $dbu}]]
}
puts $file ""
puts $file "result: $verdict ($failures of [llength $rows] items fail)"
close $file

set file [open $report_dir/cell_report.txt]
puts [read $file]
close $file
if {$verdict ne "PASS"} {
  exit 1
}
