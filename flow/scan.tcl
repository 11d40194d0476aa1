source $::env(FLOW_DIR)/common.tcl

read_db $build/3_pdn.odb
read_libraries

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# SCAN FLOPS
# Every flop but the stages of synchronizers and reset synchronizers becomes a mux-scan flop of the same drive and Vt.
# The ASAP7 scan flop has only QN, like the DFFHQN that synthesis maps to, so D, CLK and QN move across unchanged.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue
  set name [$inst getName]
  if {[regexp {(^|\.)u_\w*sync\.(stage1|stage2|sync_out)(\\?\[\d+\\?\])?$} $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  # Until the chains are stitched by location, SI takes the flop's own output, which keeps it timed and pulls on no other cell.
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
puts "Scan flops: $swapped swapped, $kept synchronizer stages kept"

global_connect
check_supplies

write_db $build/4_scan.odb
