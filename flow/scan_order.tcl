# SCAN ORDER BY LEAF
# After the tree, each chain keeps its flops, ports and domain, and is stitched again in a new order: leaf nets
# from the latest clock arrival to the earliest, and the flops of one leaf by nearest neighbour. A shift step then
# stays on one leaf or goes to a leaf that arrives no later than its own, so that clock skew never eats into the
# hold slack of a shift path. Leaves within scan_leaf_tolerance ps of each other count as one arrival and are
# visited by nearest neighbour.

# The scan input pins that a net reaches through buffers, with the net that each hangs on.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
      lappend found [list $inst $net]
    } elseif {[string match BUF* $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# The flops of a chain in stitch order, from its scan input port, and the net that feeds the first.
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set flops {}
  set start ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] > 1} {
      utl::error FLW 70 "net [$net getName] of chain $chain feeds [llength $loads] scan inputs"
    }
    if {![llength $loads]} break
    lassign [lindex $loads 0] next through
    if {$start eq ""} {
      set start $through
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return [list $start $flops]
}

proc flop_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest neighbour through a list of items, each {point payload}, from a start point.
proc nearest_order {items start} {
  set order {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set step [distance $here [lindex $item 0]]
      if {$step < $best_distance} {
        set best $index
        set best_distance $step
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 1]
    set here [lindex $item 0]
  }
  return $order
}

proc chain_wire {flops} {
  set total 0
  set previous ""
  foreach inst $flops {
    set point [flop_point $inst]
    if {$previous ne ""} {
      set total [expr {$total + [distance $previous $point]}]
    }
    set previous $point
  }
  return $total
}

# LOGIC KEPT
# The source of every logic input pin, through buffers, from the driving pin of the first cell that is not a buffer.
# Restitching may move scan inputs, scan enables and the paths to the scan outputs only (buffers and the odd
# chains' inverters), so every other input pin must keep its source; the stage stops on any that does not.
proc logic_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "net [$net getName]"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      return "[$inst getName]/A open"
    }
    set net $input
  }
}

proc logic_sources {} {
  set sources {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]] || [string match scan_out_inverter_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
      dict set sources "[$inst getName]/[[$iterm getMTerm] getName]" [logic_source $net]
    }
  }
  return $sources
}

proc check_logic_kept {before} {
  set after [logic_sources]
  set changed {}
  dict for {pin source} $before {
    if {![dict exists $after $pin]} {
      lappend changed "$pin lost"
    } elseif {[dict get $after $pin] ne $source} {
      lappend changed "$pin from [dict get $after $pin] in place of $source"
    }
  }
  if {[llength $changed]} {
    utl::error FLW 77 "restitching changed the source of [llength $changed] logic input pins: [lrange $changed 0 4]"
  }
  puts "Scan order by leaf: [dict size $before] logic input pins keep their sources"
}

proc order_chains_by_leaf {chain_count tolerance report} {
  set block [ord::get_db_block]
  set sources [logic_sources]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $report w]
  puts $file [format "%-6s %6s %7s %14s %14s %12s %12s" chain flops leaves "wire before" "wire after" "later steps" "worst later"]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [chain_flops $chain] start flops
    if {![llength $flops]} {
      utl::error FLW 71 "chain $chain has no flops"
    }
    set before_wire [chain_wire $flops]

    # Leaves and their mean arrival at the slow corner.
    set leaves {}
    foreach inst $flops {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {leaf members} $leaves {
      set arrivals [lmap inst $members {get_property [get_pins [$inst getName]/CLK] arrival_max_rise}]
      set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set x 0
      set y 0
      foreach inst $members {
        lassign [flop_point $inst] flop_x flop_y
        set x [expr {$x + $flop_x}]
        set y [expr {$y + $flop_y}]
      }
      lappend keyed [list $arrival [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]] $leaf]
    }
    set keyed [lsort -real -decreasing -index 0 $keyed]

    # Arrival groups: a leaf joins the group of the leaf before it while within the tolerance of the group's first.
    set groups {}
    set group {}
    set group_arrival ""
    foreach entry $keyed {
      if {$group_arrival ne "" && $group_arrival - [lindex $entry 0] > $tolerance} {
        lappend groups $group
        set group {}
        set group_arrival ""
      }
      if {$group_arrival eq ""} {
        set group_arrival [lindex $entry 0]
      }
      lappend group $entry
    }
    lappend groups $group

    set arrival_of {}
    foreach entry $keyed {
      dict set arrival_of [lindex $entry 2] [lindex $entry 0]
    }
    set here [flop_point [lindex $flops 0]]
    set order {}
    foreach group $groups {
      set leaf_order [nearest_order [lmap entry $group {list [lindex $entry 1] [lindex $entry 2]}] $here]
      foreach leaf $leaf_order {
        set members [dict get $leaves $leaf]
        set members [nearest_order [lmap inst $members {list [flop_point $inst] $inst}] $here]
        lappend order {*}$members
        set here [flop_point [lindex $members end]]
      }
    }

    # Steps that go to a later leaf, which only the tolerance allows.
    set later 0
    set worst_later 0.0
    set previous ""
    foreach inst $order {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne "" && $previous ne $leaf} {
        set step [expr {[dict get $arrival_of $leaf] - [dict get $arrival_of $previous]}]
        if {$step > 0} {
          incr later
          set worst_later [expr {max($worst_later, $step)}]
        }
      }
      set previous $leaf
    }

    restitch_chain $chain $start $order
    puts $file [format "%-6d %6d %7d %14.0f %14.0f %12d %12.1f" $chain [llength $order] [dict size $leaves] \
      [expr {$before_wire / double($dbu)}] [expr {[chain_wire $order] / double($dbu)}] $later $worst_later]
  }
  close $file
  puts "Scan order by leaf: [remove_unloaded_buffers] buffers left without loads removed"
  check_logic_kept $sources
}

# STITCHING
# Each stage takes the previous flop's QN, as in the first stitch. The path from the last flop to scan_out (the port
# itself, an odd chain's inverter, or port buffers) moves to the new last flop.
proc reaches_port {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV)} $master] && [reaches_port [[[$iterm getInst] findITerm Y] getNet] $port]} {
      return 1
    }
  }
  return 0
}

# A net whose only load is the path to the port: the port itself, or one buffer or inverter whose output net is such
# a net.
proc only_port_path {net port} {
  set bterms [lmap bterm [$net getBTerms] {$bterm getName}]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {$bterms eq [list $port] && ![llength $loads]} {
    return 1
  }
  if {[llength $bterms] || [llength $loads] != 1} {
    return 0
  }
  set inst [[lindex $loads 0] getInst]
  return [expr {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [only_port_path [[$inst findITerm Y] getNet] $port]}]
}

# The pin that moves to the new last flop: the port, or the first buffer or inverter on the path to it whose output
# carries nothing else. A buffer on the path that also drives logic stays on the old last flop, and the path is
# followed through it. In the first 1.2 release run the path from the last flop of a configuration chain to its
# port went through a slew buffer that also drove the flop's logic loads; that buffer was moved, and sign-off's
# equivalence check found u_cfg.access_address[3] fed from u_cfg.request_wdata[7] in place of
# u_cfg.request_address[3]. An inverter that also drives logic cannot be followed, since the port would lose its
# inversion, and stops the stage.
proc port_tail {net port chain} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} continue
    set output [[$inst findITerm Y] getNet]
    if {![reaches_port $output $port]} continue
    if {[only_port_path $output $port]} {
      return $iterm
    }
    if {![string match BUF* $master]} {
      utl::error FLW 76 "the path to $port of chain $chain goes through [$inst getName], an inverter that also drives logic"
    }
    return [port_tail $output $port $chain]
  }
  utl::error FLW 72 "$port is not reached from the last flop of chain $chain"
}

proc restitch_chain {chain start order} {
  set block [ord::get_db_block]
  set port scan_out\[$chain\]
  set old_out [[[lindex [lindex [chain_flops $chain] 1] end] findITerm QN] getNet]
  set tail [port_tail $old_out $port $chain]

  set net $start
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $net
  if {[string match *dbITerm* $tail] && [string match scan_out_inverter_* [[$tail getInst] getName]]} {
    lassign [[lindex $order end] getLocation] x y
    [$tail getInst] setLocation $x $y
  }
}

# Buffers left driving nothing once their scan inputs have moved are removed, with their output nets. Spare cells
# drive nothing by design and stay.
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr removed
        set changed 1
      }
    }
  }
  return $removed
}
