set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count 8

# The kit's SRAM models are typical only and stand in at every corner.
proc read_libraries {} {
  global lib_dir
  define_corners slow fast
  foreach corner {slow fast} corner_tag {SS FF} {
    foreach vt {LVT RVT SLVT} {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${date}.lib*]
      }
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

proc set_dont_use_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# Wire estimates: the kit's layer values, with clock nets on M5 and signal nets on M3 and M4.
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layers {M3 M4}
}

# A constraint that matches nothing is an error, not a warning.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $misses]} {
    utl::error FLW 1 "$sdc: [join $misses {; }]"
  }
}

# Every endpoint has a clock and every port a delay, or the stage stops.
proc check_constraints {report} {
  utl::teeStringBegin
  check_setup -verbose -no_clock -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  set file [open $report w]
  puts $file $log
  close $file
  if {$log ne ""} {
    utl::error FLW 2 "constraints leave paths open, see $report"
  }
}

# Every supply pin of every instance is on VDD or VSS.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 3 "[llength $open] supply pins unconnected, first [lrange $open 0 4]"
  }
}
