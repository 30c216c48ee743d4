# Global route, repair on its parasitics and antennas

source $::env(FLOW_DIR)/scripts/load_corners.tcl
source $::env(FLOW_DIR)/scripts/report_stage.tcl
set reports $::env(REPORTS)
file delete {*}[glob -nocomplain $reports/congestion_*.rpt]

# M2 keeps more room, because the cell pins crowd it and it decides the detailed route's run time
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.4

# Repair buffers on nets that cross a hardened block land where there are no rows, so legalization may
# move a cell far. CUGR has no incremental mode, and it routes the whole top in about 30 s, so a level in
# CUGR is routed again from scratch.
proc route_again {reports name} {
  global router rounds
  if {$router ne ""} {
    detailed_placement -max_displacement {400 200}
    global_route {*}$router -congestion_iterations $rounds -allow_congestion \
      -congestion_report_file $reports/congestion_$name.rpt
    return
  }
  global_route -start_incremental
  detailed_placement -max_displacement {400 200}
  global_route -end_incremental -congestion_report_file $reports/congestion_$name.rpt
}

# At the top, 30 rounds left the same 79 overflows over the engines as the first few did
set rounds [expr {[info exists ::env(GRT_ROUNDS)] ? $::env(GRT_ROUNDS) : 30}]
# FastRoute gives a hardened block no capacity on the layer above its obstructions either, so at the top it
# found no room on M7 over the engines and sent nets straight across them on M3, where the engines' M1-M6
# obstructions made the detailed router's first pass end with 106,288 violations. The CUGR router keeps M7
# over the engines: on six such nets alone, FastRoute left 824 overflows on M7 and CUGR none.
set router {}
if {[info exists ::env(GRT_CUGR)] && $::env(GRT_CUGR)} {
  set router -use_cugr
}
global_route {*}$router -congestion_iterations $rounds -allow_congestion -verbose \
  -congestion_report_file $reports/congestion_grt.rpt
set_placement_padding -global -left 1 -right 1

# Slew and load first, then setup and hold on the routed parasitics
set congestion $reports/congestion_grt.rpt
if {![info exists ::env(GRT_REPAIR)] || $::env(GRT_REPAIR)} {
  estimate_parasitics -global_routing
  # The routed wires come out longer than the global route's, and the engine's route-4 had 45 pins a few
  # percent over the slew limit that this repair had passed
  repair_design -slew_margin 10 -cap_margin 10
  route_again $reports repair_design
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin 6 -setup_margin 0 -max_buffer_percent 30
  route_again $reports repair_timing
  set congestion $reports/congestion_repair_timing.rpt
}

# Antennas, which the kit's technology file doesn't define today
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $reports/grt_antennas.rpt
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect

# Without the repair, the routes are gone once the antenna check has run
if {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
}
report_stage grt
write_db $::env(STAGE_OUT)

# Overflow stops the flow here, ahead of the detailed route, unless the level lets the router try
if {[file exists $congestion] && [file size $congestion] > 0} {
  if {[info exists ::env(ALLOW_OVERFLOW)] && $::env(ALLOW_OVERFLOW)} {
    puts "global route left overflow, see $congestion"
  } else {
    error "global route left overflow, see $congestion"
  }
}
