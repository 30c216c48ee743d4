# Engine die, rows and tracks

source $::env(FLOW_DIR)/scripts/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core area from the synthesized cells and the rule macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.52
set aspect 0.71
set core_area [expr {($cell_area + $macro_area) / $utilization}]
puts [format "cells %.1f um2, macros %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]

# Width on the site grid, height in whole row pairs so that both rails end alike
set site_width 0.054
set row_height 0.27
set width [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
set height [expr {2 * $row_height * round($aspect * $width / (2 * $row_height))}]

# The margin holds the M5 pins and keeps the rails off the edge
set margin 1.08
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]

source $::env(FLOW_DIR)/scripts/scan_swap.tcl

write_db $::env(STAGE_OUT)
