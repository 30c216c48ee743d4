# Hand-off views of a level, one corner and one mode a session

set views $::env(VIEWS)
set design $::env(DESIGN)
set out $::env(HANDOFF)
set name [dict get {SS slow FF fast TT typical} $::env(LIB_CORNER)]

# write_timing_model would fold the port driver into every arc, so a session that writes Liberty reads the
# SDC without drivers. Such a session writes no SDC.
set sdc_no_drivers [expr {"lib" in $views}]
set clock_tree_built [expr {[info exists ::env(TREE_BUILT)] && $::env(TREE_BUILT)}]
set ::env(MACRO_LIBS) [string map [list _slow.lib _$name.lib] $::env(MACRO_LIBS)]
source $::env(FLOW_DIR)/scripts/load.tcl
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The kit has one RC model, so the slow and fast SPEF hold the same parasitics. The Liberty view is timed
# on the SPEF read back, as sign-off reads it, not straight from the extractor.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $out/${design}_$name.spef
if {"spef" ni $views} {
  set spef $out/${design}_${name}_[pid].spef
}
write_spef $spef

# write_spef only warns when nothing was extracted
if {![file exists $spef]} {
  error "no SPEF written for $design: the database has no routed wires"
}
read_spef $spef
if {"spef" ni $views} {
  file delete $spef
}
if {"sdc" in $views} {
  write_sdc -no_timestamp $out/[file tail $::env(SDC)]
}

# The scan enable is left free so that the model keeps the scan input arcs of shift mode
if {"lib" in $views} {
  unset_case_analysis [get_ports scan_en]
  write_timing_model -library_name ${design}_$name -cell_name $design $out/${design}_$name.lib
}
if {"lef" in $views} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
