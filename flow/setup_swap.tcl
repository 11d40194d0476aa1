# Setup by Vt swap on the hold stage's database, one corner a session with the ECO stage's extraction.
# SETUP_SWAP_STEP list (SS): the RVT logic cells on the worst setup path of each endpoint under the target.
# SETUP_SWAP_STEP swap (FF): those with room for hold take the LVT cell of the same footprint, pins and wires.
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

# The LVT master of a combinational RVT cell, or nothing for a register, clock gate, macro or other cell
proc lvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_R$} $name -> base]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $base]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

if {$step eq "list"} {
  if {$::env(REPORT_CORNER) ne "slow"} {
    utl::error FLW 140 "the setup list is made at the slow corner"
  }
  set worst [worst_slack -max]
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_target]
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
      set master [lvt_master $inst]
      if {$master ne ""} {
        dict set candidates [$inst getName] [$master getName]
        incr found
      }
    }
    if {!$found} {
      incr bare
      puts "SETUP SWAP: no RVT logic cell on the path to [get_full_name [get_property $path endpoint]],\
        [format %.1f [get_property $path slack]] ps"
    }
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
  puts "SETUP SWAP: [expr {[llength $moves] / 2}] cells moved to LVT, $kept kept for hold; hold at FF\
    [format %.1f $before] ps before, [format %.1f $after] ps after"
  write_db $::env(SETUP_SWAP_OUT)
} else {
  utl::error FLW 143 "unknown SETUP_SWAP_STEP $step"
}
