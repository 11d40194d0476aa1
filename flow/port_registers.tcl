# CORE PORT REGISTERS
# The core registers that capture from the east inputs or launch to the east and transmit lane outputs, found by
# tracing the netlist from each port through combinational cells. SRAMs count as registers.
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

# Returns the port count and the clock pins of the port registers on core_clk, and the count of those on other clocks.
proc core_port_clock_pins {} {
  set block [ord::get_db_block]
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
  return [list $port_count $port_pins $other_clocks]
}
