# Top die, rows, tracks and the PLL keep-out

source $::env(FLOW_DIR)/scripts/load.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Fixed die at about 1.2:1, which the bump map shares. The engines form a 2 x 2 cluster in the north,
# and the band below must clear the 60 um keep-out by at least 2 um. At 384.48 x 320.76 um, with its logic
# placed at a density of 0.60, the band was too dense to route: of the 19,186 violations that the router's
# first pass left, 15,996 lay in the band, mostly on M2 and M3. The die grew by a tenth in each direction,
# which widens the band from 70.2 to 99.4 um and leaves strips of about 38 um beside the engines.
set die_width 419.04
set die_height 349.92
set engine [[ord::get_db] findMaster rxa_engine]
set engine_width [expr {[$engine getWidth] / double($dbu)}]
set engine_height [expr {[$engine getHeight] / double($dbu)}]
set channel 10.8
set column_channel 11.988
set keepout 60.0
set margin 1.08
set band [expr {$die_height - 2 * $margin - 2 * $engine_height - $channel}]
if {$band < $keepout + 2.0 || 2 * $engine_width + $column_channel > $die_width - 2 * $margin} {
  error [format "engines of %.2f x %.2f um leave a band of %.2f um" $engine_width $engine_height $band]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "die %.2f x %.2f um, engines %.2f x %.2f um, band %.2f um" $die_width $die_height $engine_width $engine_height $band]

# PLL keep-out at the south-west corner: no rows, no cells and no metal on any layer
set site_width 0.054
set clearance 1.08
set keepout_dbu [expr {round($keepout * $dbu)}]
set row_start [expr {round(($keepout + $clearance) / $site_width) * round($site_width * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [expr {$keepout_dbu + round($clearance * $dbu)}]} continue
  set site [$row getSite]
  set sites [expr {([$box xMax] - $row_start) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_start $y $orient HORIZONTAL $sites [$site getWidth]
}
create_blockage -region [list 0 0 $keepout $keepout]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 $keepout_dbu $keepout_dbu
}

source $::env(FLOW_DIR)/scripts/scan_swap.tcl

write_db $::env(STAGE_OUT)
