# Deliberate test input: a placed engine with two rule macros overlapping, one macro left movable and one
# cell's supply pin cut, which the placement gate must reject
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

set first [$block findInst u_lane0.u_rule_slot0.u_macro]
set second [$block findInst u_lane0.u_rule_slot1.u_macro]
$second setPlacementStatus PLACED
lassign [$first getLocation] x y
$second setLocation $x [expr {$y + 1000}]

foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $::env(STAGE_OUT)
