# Deliberate test input: an engine with 40 buffers in front of one compare-result flop, a setup miss of
# about a nanosecond at SS that flat timing must report in every engine copy
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set flop ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match {u_lane0.s5_result*} [$inst getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "no compare-result flop in lane 0"
}

set data [$flop findITerm D]
set net [$data getNet]
$data disconnect
lassign [$data getAvgXY] found x y
for {set index 0} {$index < 40} {incr index} {
  set cell [odb::dbInst_create $block $buffer slow_path_$index]
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block slow_path_net_$index]
  [$cell findITerm Y] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
$data connect $net
puts "SLOWED [$flop getName]"
write_db $::env(STAGE_OUT)
