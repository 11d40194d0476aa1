# GATE BRANCHES
# With clock gates among its sinks the tree builder builds the gates a tree of their own, delays it with buffers
# to the latest gated branch, and puts the register tree behind one more buffer (clkbuf_regs_0_core_clk). On the
# first 1.2 tree that made ungated registers about 33 ps later than in release 1.1 and gated flops up to 381 ps at
# SS. The register tree's extra buffer and the delay buffers are taken out, each net it drove joined to its input.
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc bypass_gate_tree_buffers {port report} {
  set block [ord::get_db_block]
  set bypassed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name eq "clkbuf_regs_0_$port" || [string match delaybuf_*_$port $name]} {
      lappend bypassed $inst
    }
  }
  set names [lmap inst $bypassed {$inst getName}]
  foreach inst $bypassed {
    bypass_buffer $inst
  }
  set file [open $report w]
  puts $file "[llength $names] buffers of $port bypassed: [join $names {, }]"
  close $file
  puts "Gate branches: [llength $names] buffers of $port bypassed"
}

# The core's gates come from synthesis as ICGx1, which took up to 49 ps at SS to drive the tree below it. Before
# the tree is built they become ICGx4 of the same footprint height, legalized with the tree's buffers.
proc upsize_clock_gates {port master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set clock [[$block findBTerm $port] getNet]
  set count 0
  foreach iterm [$clock getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      $inst swapMaster $master
      incr count
    }
  }
  puts "Gate branches: $count gates of $port now $master_name"
}

# GATED BRANCH BALANCE
# With the gate tree's delay buffers taken out, a gated branch reaches its flops as early as its gate's place in
# the tree allows. A branch whose mean arrival is more than the tolerance ahead of the median of the ungated
# registers gets a delay buffer in front of its gate's clock pin, one more each round, so that flops on early
# branches do not launch into the SRAMs and into ungated flops ahead of the clock that captures them.
# A branch more than `late` ps after the median first moves its gate's clock pin to the net above its tree buffer,
# one stage earlier. On the first 2.0 tree the gates of 192 flops each, with four levels of tree below them,
# reached their flops 36 ps after the median and set the core insertion delay (351.6 ps at SS, routed). The
# rounds of delay buffers then take back what such a move overshoots.

# Clock pins below each gate of a port's tree, and the ungated register clock pins under the key "".
proc clock_sinks_by_gate {port} {
  set block [ord::get_db_block]
  set sinks [dict create "" {}]
  set pending [list [list "" [[$block findBTerm $port] getNet]]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] gate net
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend pending [list $gate [[$inst findITerm Y] getNet]]
      } elseif {[string match ICG* $master]} {
        set gclk [[$inst findITerm GCLK] getNet]
        if {$gclk ne "NULL"} {
          dict set sinks [$inst getName] {}
          lappend pending [list [$inst getName] $gclk]
        }
      } elseif {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict lappend sinks $gate "[$inst getName]/CLK"
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set arrivals [lmap pin $pins {get_property [get_pins [string map {\\ ""} $pin]] arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc median_arrival {pins} {
  set arrivals [lsort -real [lmap pin $pins {get_property [get_pins [string map {\\ ""} $pin]] arrival_max_rise}]]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc gate_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc balance_gate_branches {port cell tolerance late rounds report} {
  set block [ord::get_db_block]
  set sinks [clock_sinks_by_gate $port]
  set gates [lsort [lsearch -all -inline -not -exact [dict keys $sinks] ""]]
  set median [median_arrival [dict get $sinks ""]]
  set first {}
  set added {}
  set raised {}
  foreach gate $gates {
    if {![llength [dict get $sinks $gate]]} continue
    dict set first $gate [mean_arrival [dict get $sinks $gate]]
    dict set added $gate 0
    dict set raised $gate 0
  }

  # LATE BRANCHES
  foreach gate [dict keys $first] {
    if {[dict get $first $gate] - $median <= $late} continue
    set clock [[$block findInst $gate] findITerm CLK]
    set driver [gate_net_driver [$clock getNet]]
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || [string match clkbuf_port_* [$driver getName]]} {
      continue
    }
    set above [[$driver findITerm A] getNet]
    $clock disconnect
    $clock connect $above
    dict set raised $gate 1
  }
  if {[lsearch -exact [dict values $raised] 1] >= 0} {
    estimate_parasitics -placement
    set median [median_arrival [dict get $sinks ""]]
  }

  # EARLY BRANCHES
  set index 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set inserted 0
    foreach gate [dict keys $first] {
      set mean [mean_arrival [dict get $sinks $gate]]
      if {$median - $mean <= $tolerance} continue
      set inst [$block findInst $gate]
      set clock [$inst findITerm CLK]
      set location [$inst getLocation]
      insert_buffer -net [[$clock getNet] getName] -buffer_cell $cell \
        -load_pins [get_pins [string map {\\ ""} $gate]/CLK] \
        -location [list [expr {double([lindex $location 0]) / [$block getDbUnitsPerMicron]}] \
                        [expr {double([lindex $location 1]) / [$block getDbUnitsPerMicron]}]] \
        -buffer_name clkbuf_gate_delay_$index -net_name clknet_gate_delay_$index
      [[$inst findITerm CLK] getNet] setSigType CLOCK
      incr index
      incr inserted
      dict incr added $gate
    }
    if {!$inserted} break
    estimate_parasitics -placement
    set median [median_arrival [dict get $sinks ""]]
  }
  set file [open $report w]
  puts $file "Gated branches of $port against the median ungated register arrival, [format %.1f $median] ps (late, SS)"
  puts $file "A branch more than $late ps after it first moves its gate one tree stage up (raised)."
  puts $file "A branch more than $tolerance ps ahead gets a $cell in front of its gate, one a round, $rounds rounds at most."
  puts $file [format "%-50s %6s %9s %9s %6s %8s" gate flops before after raised buffers]
  foreach gate [dict keys $first] {
    puts $file [format "%-50s %6d %9.1f %9.1f %6d %8d" $gate [llength [dict get $sinks $gate]] [dict get $first $gate] \
      [mean_arrival [dict get $sinks $gate]] [dict get $raised $gate] [dict get $added $gate]]
  }
  close $file
  puts "Gate branches: [llength [lsearch -all [dict values $raised] 1]] gates of $port raised,\
    $index delay buffers on [llength [lsearch -all -not [dict values $added] 0]] gates"
}
