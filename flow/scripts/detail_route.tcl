# Detailed route, then filler

source $::env(FLOW_DIR)/scripts/load_corners.tcl
set reports $::env(REPORTS)

# A level can bound the router's passes, so that a run that converges slowly still ends with a database
set passes {}
if {[info exists ::env(ROUTE_PASSES)] && $::env(ROUTE_PASSES) ne ""} {
  set passes [list -droute_end_iter $::env(ROUTE_PASSES)]
}
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
  -drc_report_iter_step 1 -verbose 1 {*}$passes

check_antennas -report_file $reports/route_antennas.rpt
set violations [drt::detailed_route_num_drvs]
puts "detailed route violations: $violations"

# Every row is filled, as the kit's deck expects. Plain filler only, because decap cells added to a routed
# design can break spacing to its wires.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix FILLER_ $fillers
check_placement -verbose
global_connect

write_db $::env(STAGE_OUT)
