# Worst and total negative slack per path group, from report_checks in end format.
proc slack_summary {delay corner} {
  set summary {}
  utl::redirectStringBegin
  report_checks -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1
  set text [utl::redirectStringEnd]
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {^(?:max_delay/setup|min_delay/hold) group (.+)$} $line -> group]} continue
    if {$group ne "" && [regexp {^\S+(?: \(\S+\))?\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)} $line -> slack]} {
      if {![dict exists $summary $group]} {
        dict set summary $group [list $slack 0.0 0]
      }
      lassign [dict get $summary $group] worst total count
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr count
      }
      dict set summary $group [list $worst $total $count]
    }
  }
  return $summary
}

# Setup at the slow corner and hold at both, one line a path group.
proc write_slack_table {report} {
  set file [open $report w]
  foreach {delay corner} {max slow min slow min fast} {
    puts $file "[string map {max setup min hold} $delay] at $corner: group, WNS ps, TNS ps, failing endpoints"
    dict for {group values} [slack_summary $delay $corner] {
      lassign $values worst total count
      puts $file [format "  %-12s %9.1f %11.1f %7d" $group $worst $total $count]
    }
  }
  close $file
}
