# Hold by Vt swap on the routed database, one corner a session with the ECO stage's extraction.
# HOLD_SWAP_STEP list (FF): the LVT and SLVT logic cells on the worst hold path of each endpoint under the target.
# HOLD_SWAP_STEP swap (SS): those with room for setup take the RVT cell of the same footprint, pins and wires.
source $::env(FLOW_DIR)/../scripts/report_setup.tcl

set step $::env(HOLD_SWAP_STEP)
set list_file $::env(HOLD_SWAP_LIST)
# TARGETS
# Hold at FF is kept at 2 ps over sign-off's zero, since the sign-off extraction may differ slightly. SRAM inputs
# keep their 8 ps more, as at global route and in the ECO stage. A cell is moved only with 50 ps of setup at SS
# through it, several times what the RVT cell adds to the delay of one logic cell there.
set hold_target 2.0
set setup_room 50.0
unset_case_analysis [get_ports scan_en]
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]

# The RVT master of a combinational LVT or SLVT cell, or nothing for a register, clock gate, macro or RVT cell
proc rvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $name -> base vt]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $base]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

if {$step eq "list"} {
  if {$::env(REPORT_CORNER) ne "fast"} {
    utl::error FLW 130 "the hold list is made at the fast corner"
  }
  set_clock_uncertainty -hold 16 $sram_clock_pins
  set worst [worst_slack -min]
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_target]
  set candidates [dict create]
  set bare 0
  foreach path $paths {
    set found 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      # A port has no instance terminal.
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [rvt_master $inst]
      if {$master ne ""} {
        dict set candidates [$inst getName] [$master getName]
        incr found
      }
    }
    if {!$found} {
      incr bare
      puts "HOLD SWAP: no LVT or SLVT logic cell on the path to [get_full_name [get_property $path endpoint]],\
        [format %.1f [get_property $path slack]] ps"
    }
  }
  set file [open $list_file w]
  dict for {name master} $candidates {
    puts $file "$name $master"
  }
  close $file
  puts "HOLD SWAP: hold [format %.1f $worst] ps at FF (SRAM clock pins at 8 ps more), [llength $paths] endpoints\
    under $hold_target ps, [dict size $candidates] cells to try, $bare endpoints without one"
} elseif {$step eq "swap"} {
  if {$::env(REPORT_CORNER) ne "slow"} {
    utl::error FLW 131 "the swap is judged at the slow corner"
  }
  set before [worst_slack -max]
  set file [open $list_file]
  set moves {}
  set kept 0
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 132 "hold list line not found in the database: $line"
    }
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins [string map {\\ ""} $name]/[[$iterm getMTerm] getName]]
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack ne "INF"} {
        set slack [expr {min($slack, $pin_slack)}]
      }
    }
    if {$slack > $setup_room} {
      lappend moves $inst $master
    } else {
      incr kept
      puts "HOLD SWAP: $name kept, [format %.1f $slack] ps of setup"
    }
  }
  close $file
  foreach {inst master} $moves {
    puts "HOLD SWAP: [$inst getName] [[$inst getMaster] getName] to [$master getName]"
    $inst swapMaster $master
  }
  set after [worst_slack -max]
  puts "HOLD SWAP: [expr {[llength $moves] / 2}] cells moved to RVT, $kept kept for setup; setup at SS\
    [format %.1f $before] ps before, [format %.1f $after] ps after"
  write_db $::env(HOLD_SWAP_OUT)
} else {
  utl::error FLW 133 "unknown HOLD_SWAP_STEP $step"
}
