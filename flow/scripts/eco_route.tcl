# The routing ECO's router, in a session of its own (flow/scripts/eco.tcl starts and watches it): the
# router's passes bounded as in the route stage, then filler

source $::env(FLOW_DIR)/scripts/load_corners.tcl
set reports $::env(REPORTS)

set passes {}
if {[info exists ::env(ROUTE_PASSES)] && $::env(ROUTE_PASSES) ne ""} {
  set passes [list -droute_end_iter $::env(ROUTE_PASSES)]
}
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$passes
puts "eco detailed route violations: [drt::detailed_route_num_drvs]"
check_antennas -report_file $reports/eco_antennas.rpt

set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix FILLER_ $fillers
check_placement -verbose
global_connect
write_db $::env(STAGE_OUT)
puts "eco route: written $::env(STAGE_OUT)"
