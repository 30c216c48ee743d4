# Netlist and parasitics of one level, written from its database

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/liberty.tcl
source $platform/liberty_suppressions.tcl
read_cells SS
read_db $::env(STAGE_IN)
source $platform/setRC.tcl
set block [ord::get_db_block]

# Taps and fill have no logic and no Liberty view
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# A routed database is extracted. One without detailed wires gets the placement estimate only when that is
# asked for, because its figures are no sign-off figures.
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$wired > 0} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SPEF)
  puts "PARASITICS extracted from $wired routed nets"
} elseif {$::env(ESTIMATE) eq "1"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(SPEF)
  puts "PARASITICS estimated from placement"
} else {
  error "[$block getName] has no detailed routing to extract"
}
write_verilog $::env(NETLIST)
