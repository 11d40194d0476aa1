# Setup by Vt swap on the hold stage's database, one corner a session with the ECO stage's extraction.
# SETUP_SWAP_STEP list (SS): the RVT logic cells on the worst setup path of each endpoint under the target, or its
# LVT logic cells where the path holds no RVT one.
# SETUP_SWAP_STEP swap (FF): those with room for hold take the next faster cell of the same footprint, pins and
# wires.
source $::env(FLOW_DIR)/../scripts/report_setup.tcl

set step $::env(SETUP_SWAP_STEP)
set list_file $::env(SETUP_SWAP_LIST)
# TARGETS
# The flow reads output setup at SS up to 4.7 ps better than sign-off (review Q8), so endpoints are taken up to
# 5 ps over the 25 ps that the release goal keeps. A cell is moved only with 10 ps of hold at FF through it, more
# than the LVT cell takes from the hold of one logic cell there.
set setup_target 30.0
set hold_room 10.0
unset_case_analysis [get_ports scan_en]

# The master of Vt `to` for a combinational cell of Vt `from`, or nothing for a register, clock gate, macro or
# other cell
proc faster_master {inst from to} {
  set name [[$inst getMaster] getName]
  if {![regexp "^(.+)_ASAP7_75t_${from}\$" $name -> base]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $base]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_${to}]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

# The cells of a path that could take a faster master of Vt `to`, as a dict of name and master
proc path_cells {path from to} {
  set cells [dict create]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    # A port has no instance terminal.
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [faster_master $inst $from $to]
    if {$master ne ""} {
      dict set cells [$inst getName] [$master getName]
    }
  }
  return $cells
}

if {$step eq "list"} {
  if {$::env(REPORT_CORNER) ne "slow"} {
    utl::error FLW 140 "the setup list is made at the slow corner"
  }
  set worst [worst_slack -max]
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_target]
  set candidates [dict create]
  set bare 0
  # A path that the LVT swap has left under the target, as the corner stream's head register after the ECO
  # stage's slew buffer on its load enable, moves its LVT logic cells to SLVT.
  foreach path $paths {
    set cells [path_cells $path R L]
    set endpoint "[get_full_name [get_property $path endpoint]], [format %.1f [get_property $path slack]] ps"
    if {![dict size $cells]} {
      set cells [path_cells $path L SL]
      puts "SETUP SWAP: no RVT logic cell on the path to $endpoint, [dict size $cells] LVT cells to try"
    }
    if {![dict size $cells]} {
      incr bare
    }
    set candidates [dict merge $candidates $cells]
  }
  set file [open $list_file w]
  dict for {name master} $candidates {
    puts $file "$name $master"
  }
  close $file
  puts "SETUP SWAP: setup [format %.1f $worst] ps at SS, [llength $paths] endpoints under $setup_target ps,\
    [dict size $candidates] cells to try, $bare endpoints without one"
} elseif {$step eq "swap"} {
  if {$::env(REPORT_CORNER) ne "fast"} {
    utl::error FLW 141 "the swap is judged at the fast corner"
  }
  set before [worst_slack -min]
  set file [open $list_file]
  set moves {}
  set kept 0
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 142 "setup list line not found in the database: $line"
    }
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins [string map {\\ ""} $name]/[[$iterm getMTerm] getName]]
      set pin_slack [get_property $pin slack_min]
      if {$pin_slack ne "" && $pin_slack ne "INF"} {
        set slack [expr {min($slack, $pin_slack)}]
      }
    }
    if {$slack > $hold_room} {
      lappend moves $inst $master
    } else {
      incr kept
      puts "SETUP SWAP: $name kept, [format %.1f $slack] ps of hold"
    }
  }
  close $file
  foreach {inst master} $moves {
    puts "SETUP SWAP: [$inst getName] [[$inst getMaster] getName] to [$master getName]"
    $inst swapMaster $master
  }
  set after [worst_slack -min]
  puts "SETUP SWAP: [expr {[llength $moves] / 2}] cells moved to a faster Vt, $kept kept for hold; hold at FF\
    [format %.1f $before] ps before, [format %.1f $after] ps after"
  write_db $::env(SETUP_SWAP_OUT)
} else {
  utl::error FLW 143 "unknown SETUP_SWAP_STEP $step"
}
