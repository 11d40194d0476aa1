# SRAM CLOCK SOURCES
# The SRAM views give a flat 50 ps hold time, from a typical view, so an SRAM is clocked ahead of the registers that
# launch into it. Each SRAM clock buffer starts on the net two levels above the nearest leaf (flow/cts.tcl) and
# moves up the register tree one buffer at a time, each round timed again, until its SRAM clock pin arrives `lead`
# ps (late, SS) ahead of the earliest register that launches into the SRAM, but no earlier than `room` ps ahead
# of the latest register clock pin, which keeps the core skew limit: a move that goes past it is taken back, and an
# SRAM clock that starts ahead of that floor stops the stage. The buffer stays beside its SRAM clock pin. The paths
# into the SRAMs have setup slack to spare, and the read paths gain what the inputs lose.

# Registers that launch into a macro: its input nets traced back through combinational cells.
proc sram_launch_clock_pins {macro} {
  set pending {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  set seen {}
  set clock_pins {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
        lappend clock_pins "[$inst getName]/CLK"
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $clock_pins]
}

proc sram_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc sram_late_arrival {pin_name} {
  return [get_property [get_pins [string map {\\ ""} $pin_name]] arrival_max_rise]
}

proc place_sram_clocks {lead room rounds report} {
  set block [ord::get_db_block]
  set register_pins {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $ref] && ![string match fakeram* $ref]} {
      lappend register_pins $pin
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap pin $register_pins {get_property $pin arrival_max_rise}]]
  set floor [expr {$latest - $room}]
  set srams {}
  foreach buffer [$block getInsts] {
    if {![string match clkbuf_sram_* [$buffer getName]]} continue
    set macro ""
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro [$iterm getInst]
      }
    }
    set launch_pins [sram_launch_clock_pins $macro]
    if {![llength $launch_pins]} {
      utl::error FLW 34 "no register launches into [$macro getName]"
    }
    set earliest [tcl::mathfunc::min {*}[lmap pin $launch_pins {sram_late_arrival $pin}]]
    set target [expr {max($earliest - $lead, $floor)}]
    set start [sram_late_arrival [$macro getName]/clk]
    dict set srams [$buffer getName] [list $macro [llength $launch_pins] $earliest $target $start 0 ""]
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set moved {}
    dict for {name row} $srams {
      lassign $row macro count earliest target start steps stop
      if {$stop ne ""} continue
      if {[sram_late_arrival [$macro getName]/clk] <= $target} {
        dict set srams $name [lreplace $row 6 6 met]
        continue
      }
      set buffer [$block findInst $name]
      set input [[$buffer findITerm A] getNet]
      set above [[[sram_net_driver $input] findITerm A] getNet]
      set above_driver [sram_net_driver $above]
      if {$above_driver eq "" || ![string match clkbuf_* [$above_driver getName]] \
          || [string match clkbuf_port_* [$above_driver getName]]} {
        dict set srams $name [lreplace $row 6 6 root]
        continue
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $above
      dict set srams $name [lreplace $row 5 5 [expr {$steps + 1}]]
      lappend moved $name $input
    }
    if {![llength $moved]} break
    estimate_parasitics -placement
    # A move that takes the SRAM ahead of the skew floor goes back, and the buffer stays where it was.
    set reverted 0
    foreach {name input} $moved {
      set row [dict get $srams $name]
      if {[sram_late_arrival [[lindex $row 0] getName]/clk] < $floor} {
        set buffer [$block findInst $name]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $input
        dict set srams $name [lreplace $row 5 6 [expr {[lindex $row 5] - 1}] floor]
        incr reverted
      }
    }
    if {$reverted} {
      estimate_parasitics -placement
    }
  }
  set file [open $report w]
  puts $file "SRAM clock sources: each SRAM clock pin $lead ps ahead of its earliest launching register, and no more"
  puts $file "than $room ps ahead of the latest register clock pin ([format %.1f $latest] ps); late arrivals at SS"
  puts $file [format "%-40s %9s %9s %9s %9s %9s %6s %6s  %s" macro launchers earliest target before after steps end source]
  set early {}
  dict for {name row} $srams {
    lassign $row macro count earliest target start steps stop
    set after [sram_late_arrival [$macro getName]/clk]
    # The end is judged on the final arrivals, since later moves load the same tree nets.
    if {$after < $floor} {
      set stop early
      lappend early "[$macro getName] [format %.1f $after] ps"
    } elseif {$after <= $target} {
      set stop met
    } elseif {$stop eq "met" || $stop eq ""} {
      set stop short
    }
    set source [[[$block findInst $name] findITerm A] getNet]
    puts $file [format "%-40s %9d %9.1f %9.1f %9.1f %9.1f %6d %6s  %s" [$macro getName] $count $earliest $target \
      $start $after $steps $stop [$source getName]]
  }
  close $file
  # A source that the tree step chose too high up cannot be mended by moving up, and breaks the skew limit.
  if {[llength $early]} {
    utl::error FLW 36 "SRAM clock pins more than $room ps ahead of the latest register ([format %.1f $floor] ps): [join $early {, }]"
  }
}
