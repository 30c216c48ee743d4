# Engine pins along the south edge on M5, grouped by interface

source $::env(FLOW_DIR)/scripts/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# West to east: rule commands, context starts, the clock, events, payload and credits, and the test pins.
# At the top, rule_load sits west of the east column, the dispatcher west of the west banks and the merge
# unit at the east end of the band, and each engine's payload bank is placed under its payload pins.
set groups {
  rule  {rule_*}
  cmd   {cmd_*}
  clock {clk rst_n}
  event {evt_* stat_idle}
  pld   {pld_* crd_*}
  test  {test_mode scan_en scan_in* scan_out*}
}

# Each group gets a span in proportion to its pin count, with a gap of 2 um between groups
set total 0
dict for {group patterns} $groups {
  set pins [get_ports $patterns]
  dict set members $group $pins
  incr total [llength $pins]
}
if {$total != [llength [get_ports *]]} {
  error "pin groups cover $total of [llength [get_ports *]] ports"
}
set gap 2.0
set edge 2.0
set usable [expr {$die_width - 2 * $edge - ([dict size $groups] - 1) * $gap}]
set x $edge
dict for {group pins} $members {
  set span [expr {$usable * [llength $pins] / $total}]
  set_io_pin_constraint -pin_names $pins -region [format "bottom:%.3f-%.3f" $x [expr {$x + $span}]] -group -order
  puts [format "%-6s %3d pins from %.1f to %.1f um" $group [llength $pins] $x [expr {$x + $span}]]
  set x [expr {$x + $span + $gap}]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

write_db $::env(STAGE_OUT)
