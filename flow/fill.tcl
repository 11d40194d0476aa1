source $::env(FLOW_DIR)/common.tcl

read_db $build/6_6_setup_swap.odb

# FILL
# Every empty site gets a filler or decap cell, which the DRC deck requires of each row.
# A filler must match the implant of its neighbours, so each Vt has its own set.
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
