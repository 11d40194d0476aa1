source scripts/report_setup.tcl

set max_insertion 350.0
set max_skew 80.0
set max_port_offset 25.0
set propagated [get_property [get_clocks core_clk] is_propagated]

# Arrivals are late, derates included, at the clock's rising edge.
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc figure {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# CLOCK TREES
# The sinks are register and macro clock pins. Clock gates are part of the tree.
set tree_rows {}
set failures 0
foreach clock $clock_ports {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  set latest ""
  set earliest ""
  set skew ""
  if {![llength $sinks]} {
    set result "FAIL no register clock pins"
  } elseif {[dict exists $untreed $clock]} {
    set result "FAIL no tree, [dict get $untreed $clock] cells other than buffers on the port net"
  } elseif {!$propagated} {
    set result "FAIL ideal clocks"
  } else {
    set arrivals [lmap pin $sinks {arrival $pin}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set skew [expr {$latest - $earliest}]
    set result PASS
    if {$latest > $max_insertion} {
      set result "FAIL insertion delay over $max_insertion ps"
    } elseif {$skew > $max_skew} {
      set result "FAIL skew over $max_skew ps"
    }
  }
  if {$result ne "PASS"} {
    incr failures
  }
  lappend tree_rows [list $clock [llength $sinks] [figure $latest] [figure $earliest] [figure $skew] $result]
}

# PORT REGISTERS
# The core registers that capture from the east inputs or launch to the east and transmit lane outputs, found by
# tracing the netlist from each port through combinational cells. Each is held to the mean arrival of them all.
proc register_of {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

proc trace_forward {net} {
  set registers {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[register_of $inst]} {
        dict set registers [$inst getName] 1
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

proc trace_backward {net} {
  set registers {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[register_of $inst]} {
        dict set registers [$inst getName] 1
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

set port_registers {}
set port_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(axi_|staple_|corner_|lane[0-3]_txd)} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  incr port_count
  if {[$bterm getIoType] eq "INPUT"} {
    set found [trace_forward [$bterm getNet]]
  } else {
    set found [trace_backward [$bterm getNet]]
  }
  foreach name $found {
    dict set port_registers $name 1
  }
}

set port_pins {}
set other_clocks 0
foreach name [dict keys $port_registers] {
  set inst [$block findInst $name]
  set pin_name [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]
  set pin [sta::find_pin "$name/$pin_name"]
  if {"core_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend port_pins $pin
  } else {
    incr other_clocks
  }
}

set mean ""
set low ""
set high ""
set worst -
if {![llength $port_pins]} {
  set port_result "FAIL no port registers found"
} elseif {!$propagated} {
  set port_result "FAIL ideal clocks"
} else {
  set arrivals [lmap pin $port_pins {arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
  set high [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
  set offsets {}
  foreach pin $port_pins arrival $arrivals {
    lappend offsets [list [get_full_name $pin] [expr {abs($arrival - $mean)}]]
  }
  set worst [lindex [lsort -real -decreasing -index 1 $offsets] 0 0]
  set port_result PASS
  if {max(-$low, $high) > $max_port_offset} {
    set port_result "FAIL offset from the mean over $max_port_offset ps"
  }
}
if {$port_result ne "PASS"} {
  incr failures
}

# TABLE
set clocks [expr {$propagated ? "propagated" : "ideal, no tree on [join [dict keys $untreed] {, }]"}]
set verdict [expr {$failures ? "FAIL" : "PASS"}]
set file [open $report_dir/clock_tree_$corner.txt w]
puts $file "Clock trees at the $corner corner, generated by scripts/clock_tree.tcl"
puts $file "database $database, parasitics $parasitics ($unannotated drivers unannotated), clocks $clocks"
puts $file "bounds: insertion delay at most $max_insertion ps, skew at most $max_skew ps, core port registers within $max_port_offset ps of their mean"
puts $file "figures: late arrivals in ps"
puts $file ""
set format "%-12s %6s %14s %14s %7s  %s"
puts $file [format $format clock sinks insertion_max insertion_min skew result]
foreach row $tree_rows {
  puts $file [format $format {*}$row]
}
puts $file ""
set format "%-20s %6s %9s %8s %11s %11s  %-40s %s"
puts $file [format $format group ports registers mean below_mean above_mean farthest result]
puts $file [format $format "core port registers" $port_count [llength $port_pins] [figure $mean] [figure $low] [figure $high] $worst $port_result]
if {$other_clocks} {
  puts $file "$other_clocks registers on these ports are clocked by another clock and are left out"
}
puts $file ""
puts $file "result: $verdict ($failures of [expr {[llength $tree_rows] + 1}] items fail)"
close $file

set file [open $report_dir/clock_tree_$corner.txt]
puts [read $file]
close $file
if {$verdict ne "PASS"} {
  exit 1
}
