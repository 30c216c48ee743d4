# Deliberate test input: an engine with every second logic cell swapped to its SLVT twin, which the SLVT
# share check must reject
read_db $::env(STAGE_IN)
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base] || [string match TAPCELL* $name]} continue
  if {[incr index] % 2} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "SWAPPED $swapped"
write_db $::env(STAGE_OUT)
