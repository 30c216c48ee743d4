# Placed design: size, timing at SS, congestion and a picture

source $::env(FLOW_DIR)/scripts/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
estimate_parasitics -placement

# Cells, area and threshold flavours
set cells 0
set cell_area 0.0
set macro_area 0.0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
set summary [open $reports/place_summary.txt w]
puts $summary [format "die %.2f x %.2f um, core %.2f x %.2f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "placed cells %d, cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
dict for {flavour count} $flavours {
  puts $summary [format "%-2s %6d cells (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps at SS" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary

# Paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
check_setup -verbose > $reports/place_check_setup.rpt

# Congestion from a global route
global_route -verbose -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/place_congestion.rpt

set done [open $::env(STAGE_OUT) w]
puts $done "placed reports written"
close $done
