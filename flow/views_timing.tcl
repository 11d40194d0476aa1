source $::env(FLOW_DIR)/common.tcl
set_thread_count 2

read_db $::env(FINAL_DB)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# LIBRARIES
# A session loads one corner, since with both loaded the fast view takes the slow corner's clock-to-output.
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${date}.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# CONSTRAINTS
# The functional constraints are read without port drivers, because write_timing_model adds the clock port's driver
# to every arc.
set ::hxe_views 1
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_constraints $::env(SDC_FUNC)

# PARASITICS
utl::teeStringBegin
read_spef $views/hxe_$corner.spef
set log [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^\[WARNING \S+\].*$} $log]
if {[llength $warnings]} {
  utl::error FLW 51 "hxe_$corner.spef does not match the database: [join [lrange $warnings 0 4] {; }]"
}
report_parasitic_annotation

# TIMING MODEL
set model $views/hxe_$corner.lib
write_timing_model -library_name hxe_$corner -cell_name hxe $model.written

# OUTPUT TABLES
# write_timing_model starts each output table at the port net's own capacitance instead of at no external load, so
# clock to output read up to 17 ps fast at 10 fF (SS). Each output table is moved along its load axis by that capacitance.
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
set moved 0
set text {}
foreach line $lines {
  if {[regexp {^\s*pin\(} $line]} {
    set direction ""
    set loads {}
  }
  regexp {^\s*direction : (\w+);} $line -> direction
  regexp {^\s*capacitance : ([-0-9.]+);} $line -> capacitance
  if {[regexp {index_1\("([^"]*)"\)} $line -> axis]} {
    set loads [numbers $axis]
  } elseif {$direction eq "output" && [llength $loads] > 1 && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
    set values [numbers $values]
    set line $head[join [lmap load $loads {format %.5f [interpolate $loads $values [expr {$load + $capacitance}]]}] ,]$tail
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
