# Top pins by interface and edge

source $::env(FLOW_DIR)/scripts/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set south_engine [[$block findInst u_engine2] getBBox]
set north_engine [[$block findInst u_engine0] getBBox]
set band_top [expr {[$south_engine yMin] / double($dbu) - 10.8}]
set middle [expr {([$north_engine xMax] / double($dbu) + [[[$block findInst u_engine1] getBBox] xMin] / double($dbu)) / 2}]

# Stream on the west edge just above the keep-out, the core clock and reset beside it
set keepout 60.0
set stream [get_ports s_axis_*]
set_io_pin_constraint -pin_names $stream -region [format "left:%.2f-%.2f" [expr {$keepout + 2}] [expr {$keepout + 52}]]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
  -region [format "left:%.2f-%.2f" [expr {$keepout + 54}] [expr {$keepout + 58}]]

# Reports on the east edge, level with the merge unit in the band
set_io_pin_constraint -pin_names [get_ports rpt_*] -region [format "right:%.2f-%.2f" 4.0 $band_top]

# APB on the north edge over the channel between the engine columns, which carries it down to the band
set apb [get_ports {apb_* pclk presetn}]
set_io_pin_constraint -pin_names $apb -region [format "top:%.2f-%.2f" [expr {$middle - 20}] [expr {$middle + 20}]]

# Test pins on the south edge, east of the payload banks' middle
set_io_pin_constraint -pin_names [get_ports {test_mode scan_en scan_in* scan_out*}] \
  -region [format "bottom:%.2f-%.2f" [expr {$middle - 60}] [expr {$die_width - 10}]]

set constrained [llength [get_ports {s_axis_* clk rst_n rpt_* apb_* pclk presetn test_mode scan_en scan_in* scan_out*}]]
if {$constrained != [llength [get_ports *]]} {
  error "pin regions cover $constrained of [llength [get_ports *]] ports"
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

write_db $::env(STAGE_OUT)
