source $::env(FLOW_DIR)/common.tcl
set_thread_count 2
source $::env(FLOW_DIR)/views_corner.tcl

# PORT TIMES
# The latest clock to output and the slew at each output pin, at the constraints' load of 10 fF (set_load in
# SDC_FUNC), without OCV, written to PORT_TIMES for views_timing.tcl. This session times nothing else first: sta keeps
# a net's reduced parasitics from the first timing, so the loads of that timing are the constraints' own.
unset_timing_derate
sta::worst_slack_cmd max
set file [open $::env(PORT_TIMES) w]
set count 0
foreach port [get_ports -filter "direction == output" *] {
  set name [get_full_name $port]
  set times {}
  foreach vertex [[sta::find_pin $name] vertices] {
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> clock]} continue
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
        set key [list $clock cell_$rf]
        if {![dict exists $times $key] || $time > [dict get $times $key]} {
          dict set times $key $time
        }
      }
      $paths finish
    }
  }
  dict for {key time} $times {
    puts $file [list $name {*}$key $time]
    incr count
  }
  puts $file [list $name - rise_transition [get_property $port slew_max_rise]]
  puts $file [list $name - fall_transition [get_property $port slew_max_fall]]
}
close $file
if {$count == 0} {
  utl::error FLW 55 "no clock to output time found at any output"
}
puts "Port times: $count clock to output times at [llength [get_ports -filter "direction == output" *]] outputs"
