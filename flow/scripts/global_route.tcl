# Global route, repair on its parasitics and antennas

source $::env(FLOW_DIR)/scripts/load_corners.tcl
source $::env(FLOW_DIR)/scripts/report_stage.tcl
set reports $::env(REPORTS)
file delete {*}[glob -nocomplain $reports/congestion_*.rpt]

# M2 keeps more room, because the cell pins crowd it and it decides the detailed route's run time
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.4

proc route_again {reports name} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_$name.rpt
}

global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/congestion_grt.rpt
set_placement_padding -global -left 1 -right 1

# Slew and load first, then setup and hold on the routed parasitics
estimate_parasitics -global_routing
repair_design
route_again $reports repair_design
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6 -setup_margin 0 -max_buffer_percent 30
route_again $reports repair_timing

# Antennas, which the kit's technology file doesn't define today
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $reports/grt_antennas.rpt
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage grt
write_db $::env(STAGE_OUT)

# Overflow stops the flow here, ahead of the detailed route
set congestion $reports/congestion_repair_timing.rpt
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "global route left overflow, see $congestion"
}
