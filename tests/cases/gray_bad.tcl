read_db $::env(REPORT_DB)
set block [ord::get_db_block]

# DETOUR
# Bit 2 of the lane 1 read pointer reaches its synchronizer through 80 buffers in series.
set capture [$block findInst {u_lane_rx1.u_read_gray_sync.stage1\[2\]}]
set pin [$capture findITerm D]
set net [$pin getNet]
$pin disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$capture getLocation] x y
for {set stage 0} {$stage < 80} {incr stage} {
  set buffer [odb::dbInst_create $block $master gray_detour_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block gray_detour_net_$stage]
  [$buffer findITerm Y] connect $net
}
$pin connect $net

# RENAMED FLOP
# Bit 4 of the lane 3 write pointer synchronizer loses its name.
[$block findInst {u_lane_rx3.u_write_gray_sync.stage1\[4\]}] rename {u_lane_rx3.u_write_gray_sync.spare\[4\]}

write_db $::env(BAD_DB)
