# Engines, payload banks and flow-table ways

source $::env(FLOW_DIR)/scripts/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Engine cluster in the north, centred. The channel between the engine rows is 10.8 um. The one between
# the columns carries the band's nets to the north engines, and route-8 left all of its 65 violations at
# its edges at 10.8 um, so it takes 11.988 um (222 sites), just under the 12 um that partitions may leave.
set engine [[ord::get_db] findMaster rxa_engine]
set engine_width [microns [$engine getWidth]]
set engine_height [microns [$engine getHeight]]
set channel 10.8
set column_channel 11.988
set west [expr {([microns [$die xMax]] - 2 * $engine_width - $column_channel) / 2}]
set east [expr {$west + $engine_width + $column_channel}]
set north [expr {[microns [$core yMax]] - $engine_height}]
set south [expr {$north - $channel - $engine_height}]
foreach {name x y} [list u_engine0 $west $north u_engine1 $east $north u_engine2 $west $south u_engine3 $east $south] {
  place_macro -macro_name $name -location [list $x $y] -orientation R0
}

# The band below the cluster
set band_bottom [microns [$core yMin]]
set band_top [expr {$south - $channel}]

# Centre of an engine's payload pins, where its bank's feeder should sit
proc payload_centre {name} {
  set xs {}
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {![string match pld_* [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
  }
  return [microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
}

# Two macros facing each other across a channel: the west one flipped so its pins face east
proc place_pair {west_name east_name centre channel y} {
  set inst [[ord::get_db_block] findInst $west_name]
  set width [microns [[$inst getMaster] getWidth]]
  set x [expr {$centre - $channel / 2 - $width}]
  place_macro -macro_name $west_name -location [list $x $y] -orientation MY
  place_macro -macro_name $east_name -location [list [expr {$centre + $channel / 2}] $y] -orientation R0
  puts [format "%s and %s from %.2f to %.2f um" $west_name $east_name $x [expr {$centre + $channel / 2 + $width}]]
  return [list $x [expr {$centre + $channel / 2 + $width}]]
}

# Payload banks in facing pairs under their engines' payload pins, with the feeders between them.
# The west pair serves engines 0 and 2, the east pair engines 1 and 3.
set macro_height 42.0
set y [expr {($band_bottom + $band_top - $macro_height) / 2}]
set bank_channel 12.0
set west_banks [place_pair u_bank0.u_sram.u_macro u_bank2.u_sram.u_macro [payload_centre u_engine2] $bank_channel $y]
place_pair u_bank1.u_sram.u_macro u_bank3.u_sram.u_macro [payload_centre u_engine3] $bank_channel $y

# Flow-table ways between the ingress, east of the keep-out, and the dispatcher, west of the banks
set keepout 60.0
set way_channel 6.0
set table_west [expr {$keepout + 8.0}]
set table_east [expr {[lindex $west_banks 0] - 8.0}]
set way_width [microns [[[$block findInst u_flow_table.u_way0.u_macro] getMaster] getWidth]]
set pair_width [expr {2 * $way_width + $way_channel}]
if {$table_east - $table_west < 2 * $pair_width} {
  error "no room for the flow table between $table_west and $table_east um"
}
set gap [expr {($table_east - $table_west - 2 * $pair_width) / 3}]
set first [expr {$table_west + $gap + $pair_width / 2}]
set second [expr {$first + $pair_width + $gap}]
place_pair u_flow_table.u_way0.u_macro u_flow_table.u_way1.u_macro $first $way_channel $y
place_pair u_flow_table.u_way2.u_macro u_flow_table.u_way3.u_macro $second $way_channel $y

write_db $::env(STAGE_OUT)
