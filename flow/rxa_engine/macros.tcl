# Rule macros of both lanes, as two facing columns around each compare

source $::env(FLOW_DIR)/scripts/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macros by lane and slot, from their instance names
set lanes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {lane\D*(\d+).*(?:slot|rule)\D*(\d+)} [$inst getName] -> lane slot]} {
    error "no lane and slot in macro name [$inst getName]"
  }
  dict set lanes $lane $slot $inst
}
if {[dict size $lanes] != 2} {
  error "expected two lanes of rule macros, found [dict keys $lanes]"
}

# Slots 0 and 1 take the outer column, 2 and 3 the inner one, top row first. Of the lane's half of the core
# width, the two columns leave about 48 um. Half of that is the channel for the hash, the compare and the
# winner select, and the other half, between the inner column and the middle, holds the context store
# next to the other lane's.
set macro_master [[dict get $lanes 0 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set site_width 0.054
set channel [expr {$site_width * round((($core_right - $core_left) / 2 - 2 * $macro_width) / 2 / $site_width)}]
puts [format "compare channel %.3f um" $channel]

# One row below the core edge, because place_macro snaps the origin up onto the M4 track grid
set column_top [expr {$core_top - $macro_height - 0.27}]

# Stacked macros keep about two rows apart. Abutted, the upper macro's rd_out[0] pin lies 0.048 um above the
# lower macro's M4 obstruction, and the router left an M4 spacing violation at every such pin.
set stack_gap 0.54

foreach lane {0 1} {
  if {$lane == 0} {
    # West lane: the outer column is flipped so that its pins face east
    set outer_x $core_left
    set inner_x [expr {$outer_x + $macro_width + $channel}]
    set outer_orient MY
    set inner_orient R0
  } else {
    # East lane mirrors the west one
    set outer_x [expr {$core_right - $macro_width}]
    set inner_x [expr {$outer_x - $channel - $macro_width}]
    set outer_orient R0
    set inner_orient MY
  }
  foreach slot {0 1 2 3} {
    set inst [dict get $lanes $lane $slot]
    set y [expr {$column_top - ($slot % 2) * ($macro_height + $stack_gap)}]
    if {$slot < 2} {
      set x $outer_x
      set orient $outer_orient
    } else {
      set x $inner_x
      set orient $inner_orient
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    puts [format "%s lane %d slot %d at (%.3f, %.3f) %s" [$inst getName] $lane $slot $x $y $orient]
  }
}

write_db $::env(STAGE_OUT)
