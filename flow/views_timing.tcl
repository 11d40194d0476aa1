source $::env(FLOW_DIR)/common.tcl
set_thread_count 2
source $::env(FLOW_DIR)/views_corner.tcl

# PORT TIMES
# Measured in a session of its own by views_ports.tcl, at the constraints' load.
set constraint_load 10.0
set measured {}
set file [open $::env(PORT_TIMES)]
foreach line [split [string trim [read $file]] \n] {
  lassign $line name clock table time
  dict set measured [expr {$clock eq "-" ? [list $name $table] : [list $name $clock $table]}] $time
}
close $file

# TIMING MODEL
set model $views/hxe_$corner.lib
write_timing_model -library_name hxe_$corner -cell_name hxe $model.written

# OUTPUT TABLES
# write_timing_model starts each output table at the port net's own capacitance instead of at no external load, so
# clock to output read up to 17 ps fast at 10 fF (SS). Each output table is moved along its load axis by that
# capacitance. Its arcs also leave out part of the delay of the wire from the output's driver to the pin: on the closure
# layout up to 10.8 ps at FF (axi_araddr[35], 12.9 fF of wire), against the 5 ps that the views check allows. So each
# delay and transition table is then moved by the difference between the port time at the constraints' load and the
# table there: it equals the block's own timing at 10 fF and follows the driver's slope away from it.
proc numbers {text} {
  return [lmap value [split $text ,] {string trim $value}]
}

proc interpolate {loads values load} {
  set last [expr {[llength $loads] - 2}]
  set i 0
  while {$i < $last && $load > [lindex $loads [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $loads $i [expr {$i + 1}]] load0 load1
  lassign [lrange $values $i [expr {$i + 1}]] value0 value1
  return [expr {$value0 + ($value1 - $value0) * ($load - $load0) / ($load1 - $load0)}]
}

set file [open $model.written]
set lines [split [read $file] \n]
close $file
set direction ""
set capacitance 0.0
set loads {}
set pin ""
set clock ""
set timing_type ""
set table ""
set moved 0
set offsets {}
set text {}
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]*)"?\)} $line -> pin]} {
    set direction ""
    set loads {}
  }
  regexp {^\s*direction : (\w+);} $line -> direction
  regexp {^\s*capacitance : ([-0-9.]+);} $line -> capacitance
  if {[regexp {^\s*timing\(\)} $line]} {
    set clock ""
    set timing_type ""
  }
  regexp {^\s*related_pin : "?([^";]*)"?;} $line -> clock
  regexp {^\s*timing_type : (\w+);} $line -> timing_type
  regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
  if {[regexp {index_1\("([^"]*)"\)} $line -> axis]} {
    set loads [numbers $axis]
  } elseif {$direction eq "output" && [llength $loads] > 1 && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
    set values [lmap load $loads {interpolate $loads [numbers $values] [expr {$load + $capacitance}]}]
    if {$timing_type eq "rising_edge"} {
      set key [expr {[string match cell_* $table] ? [list $pin $clock $table] : [list $pin $table]}]
      if {![dict exists $measured $key]} {
        utl::error FLW 54 "$pin: $table from $clock in the model, but the block has no such time at the pin"
      }
      set offset [expr {[dict get $measured $key] - [interpolate $loads $values $constraint_load]}]
      set values [lmap value $values {expr {$value + $offset}}]
      lappend offsets [list $offset $pin $table]
    }
    set line $head[join [lmap value $values {format %.5f $value}] ,]$tail
    set loads {}
    incr moved
  }
  lappend text $line
}
if {$moved == 0} {
  utl::error FLW 53 "no output table found in $model.written"
}
set file [open $model w]
puts -nonewline $file [join $text \n]
close $file
file delete $model.written
puts "Output tables moved by their port net capacitance: $moved"
foreach kind {cell transition} pattern {cell_* *_transition} {
  set chosen [lsort -real -index 0 [lsearch -all -inline -glob -index 2 $offsets $pattern]]
  set large 0
  foreach entry $chosen {
    if {abs([lindex $entry 0]) >= 5.0} {
      incr large
    }
  }
  puts "Wire share added at the constraints' load, $kind tables: [llength $chosen], from\
    [lindex $chosen 0] to [lindex $chosen end]; 5 ps or more: $large"
}
