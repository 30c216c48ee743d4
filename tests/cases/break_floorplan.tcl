# Deliberate test input: a placed engine with one rule macro turned, one scan link cut and 500 plain flops
# added without a scan twin, which the floorplan and scan target check must reject. It also stands in for
# the floorplan database, which then starts above 52% with flops left unswapped.
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

set macro [$block findInst u_lane0.u_rule_slot0.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R0

set cut 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr cut
    if {$cut == 100} {
      [$inst findITerm SI] disconnect
      break
    }
  }
}
set plain [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
for {set i 0} {$i < 500} {incr i} {
  odb::dbInst_create $block $plain broken_plain_flop_$i
}
write_db $::env(STAGE_OUT)
