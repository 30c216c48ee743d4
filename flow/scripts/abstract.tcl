# Engine views for the top, one corner a session

# write_timing_model would fold the port driver into every arc
set sdc_no_drivers 1
# On the routed engine the port delays count from the registers' mean clock arrival through the built tree.
# Provisional views (GLOBAL_ROUTED=1), from the engine after global route, let the top start before the
# engine's detailed route ends; they take the tree as built and the global route's parasitics.
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
set global_routed [expr {[info exists ::env(GLOBAL_ROUTED)] && $::env(GLOBAL_ROUTED)}]
set clock_tree_built [expr {$routed || $global_routed}]
source $::env(FLOW_DIR)/scripts/load.tcl

# The scan enable is left free so that the model keeps the scan input arcs that the top's shift mode needs
unset_case_analysis [get_ports scan_en]
if {$routed} {
  set_propagated_clock [all_clocks]
  # Timed straight from the extractor, the engine's nets read about half the load that the same extraction
  # gives through a SPEF, which sign-off reads, so the views came out too fast. The SPEF is read back.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $::env(ABSTRACT)/rxa_engine_$::env(LIB_CORNER).spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} elseif {$global_routed} {
  set_propagated_clock [all_clocks]
  # The global routes are read back from the database's guides
  if {![grt::have_routes]} {
    error "no global routes in $::env(STAGE_IN)"
  }
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set name [dict get {SS slow FF fast TT typical} $::env(LIB_CORNER)]
write_timing_model -library_name rxa_engine_$name -cell_name rxa_engine $::env(ABSTRACT)/rxa_engine_$name.lib
if {$::env(LIB_CORNER) eq "SS"} {
  # The obstructions that keep the engine's router out of its side and north margins (the engine's power
  # grid stage) are left out: the engine has no metal there, and the top may route there. The LEF's
  # obstruction then ends at the core's edge, in the view from global route and in the routed one alike.
  # This session writes no database.
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margins 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax] || [$box yMin] >= [$core yMax]} {
      odb::dbObstruction_destroy $obstruction
      incr margins
    }
  }
  puts "abstract: $margins margin obstructions left out"
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)/rxa_engine.lef
}
