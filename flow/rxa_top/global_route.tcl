# Top global route in CUGR, repair on its parasitics and antennas

source $::env(FLOW_DIR)/scripts/load_corners.tcl
source $::env(FLOW_DIR)/scripts/report_stage.tcl
set reports $::env(REPORTS)
file delete {*}[glob -nocomplain $reports/congestion_*.rpt]

# M2 keeps more room, because the cell pins crowd it and it decides the detailed route's run time
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.4

# FastRoute gives a hardened block no capacity on the layer above its obstructions either, so it found no
# room on M7 over the engines and sent nets straight across them on M3, where the engines' M1-M6
# obstructions made the detailed router's first pass end with 106,288 violations. The CUGR router keeps M7
# over the engines: on six such nets alone, FastRoute left 824 overflows on M7 and CUGR none.
global_route -use_cugr -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/congestion_grt.rpt
set_placement_padding -global -left 1 -right 1

# Slew and load first, then setup and hold, in three rounds. In the first two the nets keep their
# global-route parasitics, and a net that the repair changes is estimated from its placement: with the global
# routes as the source from the start, the resizer's own incremental CUGR routes missed moved pins (GRT-0304)
# and then stopped the repair (RSZ-0074). The second round sees the routes of the first round's buffers,
# which left setup at -141 ps at SS. The margins cover routed wires that come out longer than the global
# route's.
#
# The third round keeps the global routes as the source for every net. After two rounds, a net from a
# feeder buffer in the band to the inverter before u_engine0/pld_data[53] had a global route of about
# 560 um for 138 um between its pins (around the crowded channel between the engine columns): 94 fF, and
# 818 ps at SS in the inverter, which the placement estimate had not shown. A third round on placement
# estimates left it at -173.0 ps; on the global routes the repair buffered it, and the stage ended at
# -0.3 ps (trials of flow/rxa_top/global_route.tcl from cts-4, runs/index.rst).
#
# Repair buffers on nets that cross an engine land where there are no rows, so legalization may move a cell
# far. The incremental route must repeat -use_cugr and -allow_congestion, which each call sets afresh:
# without them it ran in FastRoute and stopped with GRT-0232, and a second CUGR route from scratch counted
# the first one's wires as used (13,799 overflows).
#
# A fourth round repairs slew and load only, on the global routes of the third round's buffers, four of
# which read up to 448 ps of input slew against 320 in the trial of the clock net repair (grt-6t).
foreach round {1 2 3 4} {
  estimate_parasitics -global_routing
  if {$round < 3} {
    est::set_parasitics_src placement
  }
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  if {$round < 4} {
    repair_timing -setup -setup_margin 5
    repair_timing -hold -hold_margin 6 -setup_margin 0 -max_buffer_percent 30
  }
  detailed_placement -max_displacement {400 200}
  global_route -use_cugr -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair$round.rpt
}

# Antennas, which the kit's technology file doesn't define today
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $reports/grt_antennas.rpt
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage grt
write_db $::env(STAGE_OUT)

# Overflow is left for the detailed router
foreach report [glob -nocomplain $reports/congestion_*.rpt] {
  if {[file size $report] > 0} {
    puts "global route left overflow, see $report"
  }
}
