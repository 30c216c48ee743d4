# Layout picture: cells and macros, with the power straps in a second view

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Shape Types/Pins" visible true
set name [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "place"}]
save_image -area $area -width 2400 $::env(REPORTS)/$name.png

gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Shape Types/Special Routing/*" visible true
save_image -area $area -width 2400 $::env(REPORTS)/${name}_grid.png

# Routed layouts also get every signal wire, and a small copy for the documents
if {$name ne "place"} {
  gui::set_display_controls "Nets/*" visible true
  save_image -area $area -width 2400 $::env(REPORTS)/${name}_routing.png
  save_image -area $area -width 640 $::env(REPORTS)/${name}_small.png
}
