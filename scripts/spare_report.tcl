set database $::env(REPORT_DB)
set report_dir $::env(REPORT_DIR)
if {![file readable $database]} {
  utl::error FLW 120 "database $database is missing"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {core_clk lane0_clk lane1_clk lane2_clk lane3_clk cfg_clk}
set max_tie_distance 3.0

# CONVENTION
# Region, its unit's name prefix and the clocks of the unit's flops.
set regions {
  lane0        u_lane_rx0.     {lane0_clk core_clk}
  lane1        u_lane_rx1.     {lane1_clk core_clk}
  lane2        u_lane_rx2.     {lane2_clk core_clk}
  lane3        u_lane_rx3.     {lane3_clk core_clk}
  flit_rx0     u_flit_rx0.     core_clk
  flit_rx1     u_flit_rx1.     core_clk
  gather       u_gather.       core_clk
  flit_tx0     u_flit_tx0.     core_clk
  flit_tx1     u_flit_tx1.     core_clk
  reconstruct  u_reconstruct.  core_clk
  corner_order u_corner_order. core_clk
  cfg          u_cfg.          {cfg_clk core_clk}
}
set region_names {}
foreach {region prefix clocks} $regions {
  lappend region_names $region
  dict set region_clocks $region $clocks
}

# Kind and cell. The kit has no two-input multiplexer, so AO22 stands in.
set kind_cells {
  nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 inv_0 INVx1 inv_1 INVx1
  buf2 BUFx2 buf4 BUFx4 ao21 AO21x1 xor2 XOR2x2 mux AO22x1 ff SDFHx1 tiehi TIEHIx1 tielo TIELOx1
}
set kinds [dict keys $kind_cells]
set name_pattern "^spare_([join $region_names |])_(\[0-9\]{2})_([join $kinds |])\$"

proc area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

proc passes {master} {
  return [regexp {^(BUF|INV|HB)[^_]*_ASAP7} [$master getName]]
}

proc is_tie {master} {
  return [regexp {^TIE(HI|LO)} [$master getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# What drives a net through buffers and inverters: {port bterm}, {cell iterm} or {none NULL}.
proc source {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set pin [driver $net]
    if {$pin eq "NULL"} {
      return {none NULL}
    }
    if {[string match *dbBTerm* $pin]} {
      return [list port $pin]
    }
    set inst [$pin getInst]
    if {![passes [$inst getMaster]]} {
      return [list cell $pin]
    }
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return {none NULL}
    }
  }
  return {none NULL}
}

# The pins that a net feeds through buffers and inverters.
proc sinks {net {depth 0}} {
  set found {}
  if {$depth > 200} {
    return $found
  }
  foreach pin [loads $net] {
    if {[string match *dbITerm* $pin] && [passes [[$pin getInst] getMaster]]} {
      foreach iterm [[$pin getInst] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
          lappend found {*}[sinks [$iterm getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend found $pin
    }
  }
  return $found
}

# A clock net traced back through buffers, inverters and clock gates to its port.
proc net_clock {net} {
  global clock_ports
  for {set depth 0} {$depth < 200} {incr depth} {
    set pin [driver $net]
    if {$pin eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $pin]} {
      return [expr {[$pin getName] in $clock_ports ? [$pin getName] : ""}]
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[passes $master]} {
      set net [input_net $inst]
    } elseif {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc microns {values} {
  global dbu
  return [join [lmap value $values {format %.2f [expr {double($value) / $dbu}]}] " "]
}

# SPARES
set spares {}
set unparsed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare* $name]} continue
  if {![regexp $name_pattern $name -> region group kind]} {
    lappend unparsed $name
    continue
  }
  dict set spares $name [list $inst $region $group $kind]
}
if {![dict size $spares] && ![llength $unparsed]} {
  utl::error FLW 121 "no spare cells (instances named spare*) in $database"
}

# LANE FENCES
# A lane spare must lie whole inside its lane's fence, or the report stops.
set outside {}
foreach {name entry} $spares {
  lassign $entry inst region
  if {![string match lane* $region]} continue
  set fence [$block findRegion $region]
  if {$fence eq "NULL"} {
    lappend outside "$name: no fence region $region"
    continue
  }
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend outside "$name: not placed"
    continue
  }
  set box [$inst getBBox]
  set inside 0
  set boxes {}
  foreach boundary [$fence getBoundaries] {
    lappend boxes "([microns [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]])"
    if {[$box xMin] >= [$boundary xMin] && [$box yMin] >= [$boundary yMin]
        && [$box xMax] <= [$boundary xMax] && [$box yMax] <= [$boundary yMax]} {
      set inside 1
    }
  }
  if {!$inside} {
    lappend outside "$name at ([microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]) is outside fence $region [join $boxes { }]"
  }
}
set stops {}
if {[llength $unparsed]} {
  lappend stops "[llength $unparsed] spare names do not parse as spare_<region>_<group>_<kind>: [lrange $unparsed 0 9]"
}
if {[llength $outside]} {
  lappend stops "[llength $outside] lane spares outside their fence: [join [lrange $outside 0 9] {; }]"
}
if {[llength $stops]} {
  utl::error FLW 122 [join $stops "; "]
}

# CHECKS
set failures {}
proc fail {name reason} {
  global failures
  lappend failures "$name: $reason"
}

# Each spare by region, group and kind
set counts {}
set region_area {}
set region_groups {}
foreach {name entry} $spares {
  lassign $entry inst region group kind
  set master [$inst getMaster]
  dict incr counts $region,$kind
  dict incr counts $region,$group,$kind
  dict set region_groups $region $group 1
  dict set region_area $region [expr {[dict exists $region_area $region] ? [dict get $region_area $region] : 0.0}]
  dict set region_area $region [expr {[dict get $region_area $region] + [area $master]}]
  set cell [dict get $kind_cells $kind]
  if {![regexp "^${cell}_ASAP7_75t_(L|R|SL)\$" [$master getName]]} {
    fail $name "master [$master getName], not $cell"
  }
}
foreach region $region_names {
  if {![dict exists $region_groups $region]} continue
  foreach group [lsort [dict keys [dict get $region_groups $region]]] {
    foreach kind $kinds {
      set number [expr {[dict exists $counts $region,$group,$kind] ? [dict get $counts $region,$group,$kind] : 0}]
      if {$number != 1} {
        fail spare_${region}_${group} "$number cells of kind $kind, not 1"
      }
    }
  }
}

# Lane spares in their fence's group
set fence_rows {}
foreach region {lane0 lane1 lane2 lane3} {
  set number 0
  set grouped 0
  foreach {name entry} $spares {
    lassign $entry inst spare_region
    if {$spare_region ne $region} continue
    incr number
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getName] eq $region} {
      incr grouped
    } else {
      fail $name "not in group $region of the fence"
    }
  }
  if {$number} {
    lappend fence_rows [list $region $number $number $grouped]
  }
}

# The tie cell that drives a net, and its group as spare_<region>_<group>, or "" for another driver.
proc tie_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set pin [driver $net]
  if {$pin eq "NULL" || [string match *dbBTerm* $pin] || ![is_tie [[$pin getInst] getMaster]]} {
    return ""
  }
  set name [[$pin getInst] getName]
  if {[regexp {^(spare_.*_[0-9]{2})_tie(hi|lo)$} $name -> owner]} {
    return $owner
  }
  return other
}

# Gates: free with every input on its group's tie cells and the output open, used once the output has a load.
set gate_rows {}
set tie_rows {}
set flop_rows {}
foreach region $region_names {
  set gate_figures {gates 0 free 0 used 0 dont_touch 0}
  set tie_figures {ties 0 loads 0 outside 0 dont_touch 0}
  foreach {name entry} $spares {
    lassign $entry inst spare_region group kind
    if {$spare_region ne $region} continue
    set owner spare_${region}_${group}
    switch -glob $kind {
      ff {
        continue
      }
      tie* {
        dict incr tie_figures ties
        if {[$inst isDoNotTouch]} {
          dict incr tie_figures dont_touch
        } else {
          fail $name "not dont_touch"
        }
        set net [[$inst getFirstOutput] getNet]
        if {$net eq "NULL"} continue
        foreach pin [loads $net] {
          dict incr tie_figures loads
          if {[string match *dbBTerm* $pin] || ![string match ${owner}_* [[$pin getInst] getName]]} {
            dict incr tie_figures outside
          }
        }
      }
      default {
        dict incr gate_figures gates
        if {[$inst isDoNotTouch]} {
          dict incr gate_figures dont_touch
        } else {
          fail $name "not dont_touch"
        }
        set output [$inst getFirstOutput]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        if {$net ne "NULL" && [llength [loads $net]]} {
          dict incr gate_figures used
          continue
        }
        set problems {}
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          set pin [[$iterm getMTerm] getName]
          set tie [tie_of [$iterm getNet]]
          if {[$iterm getNet] eq "NULL"} {
            lappend problems "input $pin open"
          } elseif {$tie eq ""} {
            lappend problems "input $pin on [[$iterm getNet] getName], not on a tie cell"
          } elseif {$tie ne $owner} {
            lappend problems "input $pin tied from [expr {$tie eq "other" ? "a tie cell outside the spares" : $tie}]"
          }
        }
        if {[llength $problems]} {
          fail $name [join $problems ", "]
        } else {
          dict incr gate_figures free
        }
      }
    }
  }
  if {[dict get $gate_figures gates] || [dict get $tie_figures ties]} {
    lappend gate_rows [list $region {*}[dict values $gate_figures]]
    lappend tie_rows [list $region {*}[dict values $tie_figures]]
  }
}

# Flops: clocked by one of the region's clocks, D tied while free, SE on scan_en, and in a chain from SI to QN.
proc pin_state {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [driver $net] eq "NULL"} {
    return open
  }
  if {[tie_of $net] ne ""} {
    return tie
  }
  lassign [source $net] kind pin
  if {$kind eq "port"} {
    return [$pin getName]
  }
  if {$kind eq "cell"} {
    set master [[$pin getInst] getMaster]
    if {[string match SDF* [$master getName]]} {
      return chain
    }
  }
  return logic
}

foreach {name entry} $spares {
  lassign $entry inst region group kind
  if {$kind ne "ff"} continue
  set allowed [dict get $region_clocks $region]
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [expr {$clock_net eq "NULL" ? "" : [net_clock $clock_net]}]
  set d [pin_state [$inst findITerm D]]
  set se [pin_state [$inst findITerm SE]]
  set si [pin_state [$inst findITerm SI]]
  if {[string match scan_in* $si]} {
    set si chain
  }
  # A used flop's QN drives its logic beside the chain, like any scan flop of the design.
  set qn_net [[$inst findITerm QN] getNet]
  set qn_chain 0
  set qn_logic 0
  if {$qn_net ne "NULL"} {
    foreach pin [sinks $qn_net] {
      if {[string match *dbBTerm* $pin]} {
        if {[string match scan_out* [$pin getName]]} {
          set qn_chain 1
        } else {
          set qn_logic 1
        }
      } elseif {[[$pin getMTerm] getName] eq "SI" && [string match SDF* [[[$pin getInst] getMaster] getName]]} {
        set qn_chain 1
      } else {
        set qn_logic 1
      }
    }
  }
  set qn [expr {$qn_chain ? ($qn_logic ? "chain+logic" : "chain") : ($qn_logic ? "logic" : "open")}]
  set problems {}
  if {$clock_net eq "NULL"} {
    lappend problems "CLK open"
  } elseif {$clock eq ""} {
    lappend problems "CLK not traced to a clock port"
  } elseif {$clock ni $allowed} {
    lappend problems "clock $clock, not one of $region's ([join $allowed {, }])"
  }
  if {$d eq "open"} {
    lappend problems "D open"
  }
  if {$se ne "scan_en"} {
    lappend problems "SE $se, not scan_en"
  }
  if {$si ne "chain" || !$qn_chain} {
    lappend problems "not in a chain (SI $si, QN $qn)"
  }
  set state [expr {$d eq "tie" ? "free" : "used"}]
  if {$state eq "free" && $qn_logic} {
    lappend problems "free with QN driving logic"
  }
  if {[llength $problems]} {
    fail $name [join $problems ", "]
  }
  lappend flop_rows [list $name [expr {$clock_net eq "NULL" ? "-" : [$clock_net getName]}] \
    [expr {$clock eq "" ? "-" : $clock}] $d $se $si $qn [expr {[$inst isDoNotTouch] ? "yes" : "no"}] $state \
    [expr {[llength $problems] ? "FAIL" : "PASS"}]]
}

# REVISION TIE CELLS
# Yosys flattens u_cfg.g_revision[n].u_revision_bit.u_tie_high, and the database escapes the brackets.
set revision_pattern {^u_cfg\.g_revision\\?\[([0-9]+)\\?\]\.u_revision_bit\.u_tie_(high|low)$}
set revision_cells {}
foreach inst [$block getInsts] {
  if {[regexp $revision_pattern [$inst getName] -> bit value]} {
    dict set revision_cells $bit $value $inst
  }
}
set revision_rows {}
set revision_value 0
set revision_known 1
for {set bit 0} {$bit < 16} {incr bit} {
  set problems {}
  set drives -
  set net_name -
  set distance -
  set touch -
  if {![dict exists $revision_cells $bit]} {
    set problems "no tie cells"
  } else {
    set pair [dict get $revision_cells $bit]
    foreach value {high low} {
      if {![dict exists $pair $value]} {
        lappend problems "no tie-$value cell"
      }
    }
  }
  if {![llength $problems]} {
    set high [dict get $pair high]
    set low [dict get $pair low]
    set driving {}
    foreach value {high low} inst [list $high $low] {
      set net [[$inst getFirstOutput] getNet]
      if {$net ne "NULL" && [llength [loads $net]]} {
        lappend driving $value
        set net_name [$net getName]
      }
    }
    if {[llength $driving] != 1} {
      lappend problems "[llength $driving] of the pair drive a load"
      set revision_known 0
    } else {
      set drives [lindex $driving 0]
      if {$drives eq "high"} {
        set revision_value [expr {$revision_value | (1 << $bit)}]
      }
    }
    lassign [center $high] x0 y0
    lassign [center $low] x1 y1
    set distance [format %.2f [expr {hypot($x1 - $x0, $y1 - $y0)}]]
    if {$distance > $max_tie_distance} {
      lappend problems "cells $distance um apart"
    }
    set touch [expr {[$high isDoNotTouch] && [$low isDoNotTouch] ? "yes" : "no"}]
    if {$touch eq "no"} {
      lappend problems "not dont_touch"
    }
  } else {
    set revision_known 0
  }
  if {[llength $problems]} {
    fail "revision bit $bit" [join $problems ", "]
  }
  lappend revision_rows [list $bit $drives $net_name $distance $touch [expr {[llength $problems] ? "FAIL" : "PASS"}]]
}

# CONTEXT
# A unit's own cells are counted by name, which only flops, macros and wrapper cells keep. A lane's fence holds
# all of its cells.
set named {}
set fenced {}
set block_cells 0
set block_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  set name [$inst getName]
  set cell_area [area $master]
  if {[dict exists $spares $name]} {
    set spare_area [expr {$spare_area + $cell_area}]
    continue
  }
  incr block_cells
  set block_area [expr {$block_area + $cell_area}]
  foreach {region prefix clocks} $regions {
    if {[string first $prefix $name] == 0} {
      dict lappend named $region $cell_area
      break
    }
  }
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    dict lappend fenced [$group getName] $cell_area
  }
}

# REPORT
proc figure {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}
proc cells_and_area {table key} {
  if {![dict exists $table $key]} {
    return {0 0.0}
  }
  set areas [dict get $table $key]
  return [list [llength $areas] [format %.1f [tcl::mathop::+ {*}$areas]]]
}

set lines {}
lappend lines "Spare cells by region, generated by scripts/spare_report.tcl"
lappend lines "database $database"
lappend lines "naming spare_<region>_<group>_<kind>, [dict size $spares] spares in\
 [tcl::mathop::+ {*}[lmap region [dict keys $region_groups] {dict size [dict get $region_groups $region]}]] groups"
lappend lines ""

set format "%-13s %6s[string repeat { %7s} [llength $kinds]] %7s %9s"
lappend lines "spares by kind, and their area in um2"
lappend lines [format $format region groups {*}$kinds spares area]
set totals {}
foreach region $region_names {
  if {![dict exists $region_groups $region]} continue
  set row [lmap kind $kinds {figure $counts $region,$kind}]
  foreach kind $kinds number $row {
    dict incr totals $kind $number
  }
  lappend lines [format $format $region [dict size [dict get $region_groups $region]] {*}$row \
    [tcl::mathop::+ {*}$row] [format %.2f [dict get $region_area $region]]]
}
lappend lines [format $format total [tcl::mathop::+ {*}[lmap region [dict keys $region_groups] {dict size [dict get $region_groups $region]}]] \
  {*}[lmap kind $kinds {dict get $totals $kind}] [dict size $spares] [format %.2f $spare_area]]
lappend lines ""

set format "%-13s %-16s %7s %10s %7s %10s %10s %9s"
lappend lines "spare area against the region's own cells (named cells by prefix, and for a lane all cells of its fence)"
lappend lines [format $format region prefix named "named um2" fenced "fenced um2" "spare um2" "of own"]
foreach {region prefix clocks} $regions {
  if {![dict exists $region_groups $region]} continue
  lassign [cells_and_area $named $region] named_cells named_area
  set fence_cells -
  set fence_area -
  set own $named_area
  if {[string match lane* $region]} {
    lassign [cells_and_area $fenced $region] fence_cells fence_area
    set own $fence_area
  }
  set spares_here [dict get $region_area $region]
  set share [expr {$own > 0 ? [format %.1f%% [expr {100.0 * $spares_here / $own}]] : "-"}]
  lappend lines [format $format $region $prefix $named_cells $named_area $fence_cells $fence_area [format %.2f $spares_here] $share]
}
lappend lines "whole block: [format %d $block_cells] standard cells of [format %.1f $block_area] um2 without the spares, fill,\
 decap, tap and end cells and macros. The spares take [format %.2f $spare_area] um2,\
 [format %.2f%% [expr {100.0 * $spare_area / $block_area}]] of that."
lappend lines ""

if {[llength $fence_rows]} {
  lappend lines "lane spares in their fence (the report stops on any outside it)"
  set format "%-13s %7s %10s %12s"
  lappend lines [format $format region spares "in fence" "in group"]
  foreach row $fence_rows {
    lappend lines [format $format {*}$row]
  }
  lappend lines ""
}

lappend lines "spare gates: free with every input on the group's tie cells and the output open, used once the output has a load"
set format "%-13s %6s %6s %6s %11s"
lappend lines [format $format region gates free used dont_touch]
foreach row $gate_rows {
  lappend lines [format $format {*}$row]
}
lappend lines ""
lappend lines "spare tie cells: loads on their outputs, and those outside their own group"
set format "%-13s %6s %6s %8s %11s"
lappend lines [format $format region ties loads outside dont_touch]
foreach row $tie_rows {
  lappend lines [format $format {*}$row]
}
lappend lines ""

lappend lines "spare flops: clock net and clock, the source of D, SE and SI, and the load of QN"
set format "%-28s %-34s %-10s %-8s %-8s %-8s %-8s %-10s %-5s %s"
lappend lines [format $format flop "clock net" clock D SE SI QN dont_touch state result]
foreach row $flop_rows {
  lappend lines [format $format {*}$row]
}
lappend lines ""

lappend lines "revision tie cells ([dict size $revision_cells] bits found by u_cfg.g_revision\[n\].u_revision_bit.u_tie_high and\
 u_tie_low): the cell that drives the read path, and the distance between the pair's centers (at most $max_tie_distance um)"
set format "%-4s %-7s %-40s %11s %11s %s"
lappend lines [format $format bit drives net "distance um" dont_touch result]
foreach row $revision_rows {
  lappend lines [format $format {*}$row]
}
if {$revision_known} {
  lappend lines "revision read: [format 0x%04X $revision_value]"
} else {
  lappend lines "revision read: not known"
}
lappend lines ""

if {[llength $failures]} {
  lappend lines "failures"
  foreach failure $failures {
    lappend lines "  $failure"
  }
  lappend lines ""
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
lappend lines "result: $verdict ([llength $failures] failures)"

file mkdir $report_dir
set file [open $report_dir/spares.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$verdict ne "PASS"} {
  exit 1
}
