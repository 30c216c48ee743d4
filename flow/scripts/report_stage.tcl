# Stage summary and paths, written to REPORTS/STAGE_*

proc report_stage {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reports $::env(REPORTS)

  # Cells and area, without taps, fill and decap
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set fill_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set fill_area [expr {$fill_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set summary [open $reports/${stage}_summary.txt w]
  puts $summary [format "cells %d, cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" \
    $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $summary [format "%-4s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %7.1f ps, TNS %9.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  puts $summary "clock skew"
  close $summary
  report_clock_skew -setup -digits 1 >> $reports/${stage}_summary.txt
  report_clock_skew -hold -digits 1 >> $reports/${stage}_summary.txt

  # Worst paths at both corners, and the electrical limits
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt
  report_checks -path_delay min -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 >> $reports/${stage}_hold.rpt
  report_checks -path_delay max -group_path_count 100 -format end > $reports/${stage}_ends.rpt
  report_checks -path_delay min -group_path_count 100 -format end >> $reports/${stage}_ends.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

  puts [read [open $reports/${stage}_summary.txt]]
}
