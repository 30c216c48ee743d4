# Deliberate test input: a placed engine with one rule macro turned and one scan link cut, which the
# floorplan and scan target check must reject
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
write_db $::env(STAGE_OUT)
