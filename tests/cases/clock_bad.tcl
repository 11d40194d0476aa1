read_db $::env(REPORT_DB)
set block [ord::get_db_block]

# The register behind lane0_txd[0], found through the port buffers, is clocked through 20 more buffers.
set inst [[[[$block findBTerm {lane0_txd[0]}] getNet] getFirstOutput] getInst]
while {[$inst findITerm CLK] eq "NULL"} {
  set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
}
set pin [$inst findITerm CLK]
set net [$pin getNet]
$pin disconnect
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
lassign [$inst getLocation] x y
for {set stage 0} {$stage < 20} {incr stage} {
  set buffer [odb::dbInst_create $block $master clock_detour_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_detour_net_$stage]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$pin connect $net
puts "late port register [string map {\\ {}} [$inst getName]]"

write_db $::env(BAD_DB)
