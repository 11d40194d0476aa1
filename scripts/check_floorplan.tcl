set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/hxe/5_place.odb"}]
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "pass  $name: $detail"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# OUTLINE AND UTILIZATION
set aspect [expr {double([$die dx]) / [$die dy]}]
check outline [expr {abs($aspect - 1.4) < 0.01}] [format "die %.1f x %.1f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
check utilization [expr {$utilization >= 0.52 && $utilization <= 0.70}] [format "%.1f%% of the core, placed cells and macros" [expr {100 * $utilization}]]

# MACROS
# Replay stores face west and sit against the north (link 0) and south (link 1) edges. Halo and corner macros face east.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check macro_count [expr {[llength $macros] == 11}] "[llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set expected [expr {$master eq "fakeram_256x128" ? "R0" : "MY"}]
  check orientation:$name [expr {[$inst getOrient] eq $expected}] "[$inst getOrient], pins [expr {$expected eq "R0" ? "west" : "east"}] expected"
  set box [$inst getBBox]
  check inside:$name [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] "within the core"
  if {$master eq "fakeram_256x128"} {
    set north [expr {[$core yMax] - [$box yMax] < 0.1 * $dbu}]
    set south [expr {[$box yMin] - [$core yMin] < 0.1 * $dbu}]
    set link [expr {[regexp {^u_[a-z_]+?([01])\.} $name -> digit] ? $digit : "?"}]
    check edge:$name [expr {($link eq "0" && $north) || ($link eq "1" && $south)}] "link $link against the [expr {$north ? "north" : $south ? "south" : "no"}] edge"
  }
}

# Link 0's halo lies north of link 1's in every column.
set columns {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set link [expr {[regexp {halo([01])_} [$inst getName] -> digit] || [regexp {^u_[a-z_]+?([01])\.} [$inst getName] -> digit] ? $digit : "?"}]
  dict set columns [[$inst getBBox] xMin] $link [[$inst getBBox] yMin]
}
dict for {x links} $columns {
  set ok [expr {[dict exists $links 0] && [dict exists $links 1] && [dict get $links 0] > [dict get $links 1]}]
  check halo_column:[format %.2f [um $x]] $ok "link 0 north of link 1"
}

# KEEP-OUTS
# No cell lies within 1.08 um of a macro.
set halo [expr {round(1.08 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      break
    }
  }
}
check keep_outs [expr {$intruders == 0}] "$intruders cells inside a macro halo"

# PINS
# Lanes west, memory read and streams east on M4 and M6, register port north and core clock, resets and scan south on M5.
proc side_of {bterm} {
  global die
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} { return [list west $layer] }
      if {[$box xMax] >= [$die xMax]} { return [list east $layer] }
      if {[$box yMax] >= [$die yMax]} { return [list north $layer] }
      if {[$box yMin] <= [$die yMin]} { return [list south $layer] }
      return [list inside $layer]
    }
  }
  return [list unplaced none]
}

set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob -- $name {
    lane* { set expected {west {M4 M6}} }
    axi_* - staple_* - corner_* { set expected {east {M4 M6}} }
    cfg_* { set expected {north M5} }
    default { set expected {south M5} }
  }
  lassign [side_of $bterm] side layer
  if {$side ne [lindex $expected 0] || $layer ni [lindex $expected 1]} {
    lappend misplaced "$name ($side $layer)"
  }
}
check pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge or layer [lrange $misplaced 0 4]"

# SUPPLY PINS
set supply_layers {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    dict set supply_layers $net none
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set supply_layers $net [[$box getTechLayer] getName]
    }
  }
}
check supply_pins [expr {[dict get $supply_layers VDD] eq "M9" && [dict get $supply_layers VSS] eq "M9"}] "VDD on [dict get $supply_layers VDD], VSS on [dict get $supply_layers VSS]"

# ROUTING LAYERS
# Signals stay on M1 to M7, and the M7 corridors keep at least a third of the tracks free.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [lsort -integer -unique [[$block findTrackGrid $m7] getGridX]]
set blocked 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7 || [$box getDY] != [$die dy]} continue
  foreach track $m7_grid {
    if {$track > [$box xMin] && $track < [$box xMax]} {
      incr blocked
    }
  }
}
check m7_corridors [expr {3 * $blocked >= [llength $m7_grid]}] "$blocked of [llength $m7_grid] M7 tracks kept for node buses"

set settings {}
foreach script [glob flow/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_routing_layers\s+-signal\s+(\S+)-(\S+)} $line -> low high]} {
      lappend settings "[file tail $script] $low-$high"
      if {$high ne "M7" || $low ni {M1 M2}} {
        check routing_layers:[file tail $script] 0 "signals on $low-$high"
      }
    }
  }
  close $file
}
check routing_layers [expr {[llength $settings] > 0}] "set in [join $settings {, }]"

set high_signal 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$m7 getRoutingLevel]} {
        incr high_signal
      }
    }
  }
}
check signal_pin_layers [expr {$high_signal == 0}] "$high_signal signal pins above M7"

# SCAN CHAINS
# Eight chains from scan_in to scan_out, each in one clock domain, through every scan flop once.
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} { set iterm $input; break }
    }
    if {$iterm eq ""} { return "" }
  }
}

# The next stage of a chain: the SI pin on a net, looking through the buffers and inverters that repair added.
proc next_stage {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [$iterm getInst]
        }
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return ""
}

proc reaches_port {net port} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return 0
}

set chain_clocks {core_clk core_clk core_clk lane0_clk lane1_clk lane2_clk lane3_clk cfg_clk}
set seen {}
foreach chain {0 1 2 3 4 5 6 7} clock $chain_clocks {
  set bterm [$block findBTerm scan_in\[$chain\]]
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set bad {}
  set inst [expr {$net eq "NULL" ? "" : [next_stage $net]}]
  set last ""
  while {$inst ne "" && $length < 100000} {
    if {[dict exists $seen [$inst getName]]} {
      lappend bad "[$inst getName] twice"
      break
    }
    dict set seen [$inst getName] $chain
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      lappend bad "[$inst getName] is no scan flop"
    }
    dict set clocks [clock_port [$inst findITerm CLK]] 1
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
    set inst [next_stage $net]
  }
  set ends [expr {$last ne "" && [reaches_port $net scan_out\[$chain\]]}]
  set ok [expr {$length > 0 && $ends && [dict keys $clocks] eq [list $clock] && ![llength $bad]}]
  check chain:$chain $ok "$length flops on [dict keys $clocks], [expr {$ends ? "ends at scan_out" : "does not reach scan_out"}] [lrange $bad 0 2]"
}

set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
    incr unchained
  }
}
check chain_coverage [expr {$unchained == 0}] "$unchained scan flops on no chain"

set synchronizer_scan 0
foreach inst [$block getInsts] {
  if {[regexp {(^|\.)u_\w*sync\.(stage1|stage2|sync_out)(\\?\[\d+\\?\])?$} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    incr synchronizer_scan
  }
}
check synchronizers [expr {$synchronizer_scan == 0}] "$synchronizer_scan synchronizer stages made scan flops"

puts "floorplan check: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
