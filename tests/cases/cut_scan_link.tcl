# Deliberate test input: a placed engine with the scan input of one flop left open, which the scan shift
# check must reject
read_db $::env(STAGE_IN)

set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [incr count] == 500} {
    [$inst findITerm SI] disconnect
    puts "scan input of [$inst getName] left open"
    break
  }
}
write_db $::env(STAGE_OUT)
