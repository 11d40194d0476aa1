# Macro path report: the worst slack of the paths that rest on the SRAM views, timed on the hand-off views.
#
# The kit's SRAM views are typical only, so these slacks say how far a real view's access, setup and hold times may
# differ before the block misses. One corner a session (REPORT_CORNER slow or fast), read from VIEWS_DIR: hxe.v, that
# corner's SPEF and hxe_func.sdc as handed off, derates included. The result goes to
# REPORT_DIR/macro_paths_CORNER.txt. A missing view, an unmatched macro pin or a path group with no path stops the
# script with an error, so that no figure is left out.
set corner $::env(REPORT_CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]
set views $::env(VIEWS_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

proc fail {message} {
  puts stderr "MACRO PATHS FAIL: $message"
  exit 1
}

foreach view [list $views/hxe.v $views/hxe_$corner.spef $views/hxe_func.sdc] {
  if {![file readable $view]} {
    fail "$view is missing"
  }
}
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${date}.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $views/hxe.v
link_design hxe
read_spef $views/hxe_$corner.spef
read_sdc $views/hxe_func.sdc

set macros [get_cells -filter "ref_name =~ fakeram*" *]
if {[llength $macros] != 11} {
  fail "[llength $macros] SRAM instances found, not 11"
}
set outputs [get_pins -of_objects $macros -filter "direction == output"]
set inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {![regexp {/clk$} [get_full_name $pin]]} {
    lappend inputs $pin
  }
}
if {[llength $outputs] == 0 || [llength $inputs] == 0} {
  fail "no SRAM data pins found"
}

# One line a figure: name, worst slack in ps, and the path's start and end.
proc worst {name args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    fail "$name: no path"
  }
  set end [lindex $ends 0]
  set path [$end path]
  set start [get_full_name [[$path start_path] pin]]
  set finish [get_full_name [[$end vertex] pin]]
  return [format "%-24s %9.1f  %s -> %s" $name [sta::time_sta_ui [$end slack]] $start $finish]
}

set lines {}
lappend lines "# Macro paths at $corner_tag, from the hand-off views in $views (scripts/macro_paths.tcl)"
lappend lines "# figure                   slack(ps)  worst path"
lappend lines [worst "block setup" -path_delay max]
lappend lines [worst "block hold" -path_delay min]
lappend lines [worst "read setup" -through $outputs -path_delay max]
lappend lines [worst "read hold" -through $outputs -path_delay min]
lappend lines [worst "macro input setup" -to $inputs -path_delay max]
lappend lines [worst "macro input hold" -to $inputs -path_delay min]

file mkdir $::env(REPORT_DIR)
set file [open $::env(REPORT_DIR)/macro_paths_$corner.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
