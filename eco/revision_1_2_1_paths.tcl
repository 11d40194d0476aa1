source scripts/report_setup.tcl

# NEW PATHS
# Each path group of the change at this corner: set, clear and reset into the spare flop, and the flop through
# the read multiplexer. Slack is in the flow's time unit, ps.
set paths {
  "START write and core reset into START_IGNORED" {-through spare_cfg_02_nor2_1/Y -to spare_cfg_01_ff/D}
  "link busy into START_IGNORED" {-through spare_cfg_01_nand2_0/Y -to spare_cfg_01_ff/D}
  "hold, clear and core reset into START_IGNORED" {-through spare_cfg_02_nor2_0/Y -to spare_cfg_01_ff/D}
  "START_IGNORED through the read multiplexer" {-from spare_cfg_01_ff/CLK -to u_cfg.response_data\[7\]/D}
}
set file [open $report_dir/new_paths_$corner.txt w]
puts $file "path\tsetup_ps\thold_ps\tstartpoint_setup\tstartpoint_hold"
foreach {title selection} $paths {
  set row [list $title]
  set starts {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      utl::error FLW 140 "no $delay path for $title"
    }
    lappend row [format %.1f [get_property $path slack]]
    lappend starts [get_full_name [get_property $path startpoint]]
  }
  puts $file [join [concat $row $starts] "\t"]
}
close $file
puts [exec cat $report_dir/new_paths_$corner.txt]
