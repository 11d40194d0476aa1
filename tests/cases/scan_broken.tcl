lassign $argv good_netlist broken_netlist

set file [open $good_netlist]
set text [read $file]
close $file

# Statements end at a semicolon, so each cell instance is one element.
set statements [split $text ";"]

proc pin_net {statement pin} {
  if {[regexp "\\.$pin\\((\[^()\]*)\\)" $statement -> net]} {
    return [string trim $net]
  }
  return ""
}

proc instance_name {statement} {
  if {[regexp {^\s*(SDFH\w+)\s+(\\\S+|\S+)} $statement -> master name]} {
    return $name
  }
  return ""
}

# CUT IN CHAIN 4
# A lane 1 flop loses its scan input, so the chain is unknown from there on.
set cut ""
for {set index 0} {$index < [llength $statements]} {incr index} {
  set statement [lindex $statements $index]
  set name [instance_name $statement]
  if {[string match {\\u_lane_rx1.*} $name] && [pin_net $statement SI] ne ""} {
    regsub {\.SI\([^()]*\)} $statement {.SI()} statement
    lset statements $index $statement
    set cut $name
    break
  }
}

# STAGE TAKEN OUT OF CHAIN 7
# The flop that follows a configuration-domain flop on the chain takes that flop's own scan input,
# so the chain is one stage short. Only the request and response registers are on cfg_clk.
set by_input {}
for {set index 0} {$index < [llength $statements]} {incr index} {
  set statement [lindex $statements $index]
  if {[regexp {^\\u_cfg\.(request|port_)} [instance_name $statement]]} {
    dict set by_input [pin_net $statement SI] $index
  }
}
set bypassed ""
dict for {input index} $by_input {
  set statement [lindex $statements $index]
  set output [pin_net $statement QN]
  if {[dict exists $by_input $output]} {
    set next [dict get $by_input $output]
    set next_statement [lindex $statements $next]
    regsub {\.SI\([^()]*\)} $next_statement ".SI($input )" next_statement
    lset statements $next $next_statement
    set bypassed [instance_name $statement]
    break
  }
}

if {$cut eq "" || $bypassed eq ""} {
  puts stderr "no lane 1 or configuration scan flop found in $good_netlist"
  exit 1
}

set file [open $broken_netlist w]
puts -nonewline $file [join $statements ";"]
close $file
puts "scan input of $cut cut, $bypassed taken out of its chain"
