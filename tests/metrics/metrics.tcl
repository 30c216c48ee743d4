# Threshold flavours, utilization and clock tree figures of one level

source $::env(CHECKS_DIR)/flat/liberty.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set_thread_count $::env(THREADS)
read_cells SS
read_db $::env(STAGE_IN)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells by flavour, and utilization of the core. Taps carry no logic and are left out.
set cells 0
set cell_area 0.0
set macro_area 0.0
set flavours {L 0 R 0 SL 0}
set tree 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    error "cell [$inst getName] of unknown flavour ([$master getName])"
  }
  dict incr flavours $flavour
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "CELLS %d L %d R %d SL %d" $cells [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]]
puts [format "UTILIZATION %.1f cells %.1f macros %.1f core %.1f" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
puts "TREE $tree"

# Clock latency and skew at SS on the routed wires, or on the placement estimate when that is asked for
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$wired > 0} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  puts "PARASITICS extracted"
} elseif {$::env(ESTIMATE) eq "1"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "PARASITICS estimated from placement"
} else {
  error "[$block getName] has no detailed routing to extract"
}
set clocks [lsort [lmap clock [all_clocks] {get_property $clock name}]]
report_clock_latency -digits 1 > $::env(OUT)/latency.rpt
report_clock_skew -setup -digits 1 > $::env(OUT)/skew_setup.rpt
report_clock_skew -hold -digits 1 > $::env(OUT)/skew_hold.rpt
puts "CLOCKS [join $clocks]"
