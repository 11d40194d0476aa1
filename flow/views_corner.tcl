# One corner of the routed block for the timing views: the database, that corner's libraries, the functional
# constraints without port drivers and that corner's SPEF. Sourced by views_ports.tcl and views_timing.tcl.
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

