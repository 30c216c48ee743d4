# Timing ECO on the routed database: repair on extracted parasitics, then route only what changed

source $::env(FLOW_DIR)/scripts/load_corners.tcl
source $::env(FLOW_DIR)/scripts/report_stage.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS)

# One extraction, read back at each corner as the final stage does, so that hold at FF sees routed wires
proc extract_both {reports} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $reports/eco.spef
  read_spef -corner slow $reports/eco.spef
  read_spef -corner fast $reports/eco.spef
}
extract_both $reports
report_stage eco_before

# Cells as they stand, so that moved, resized and new cells can be told apart afterwards
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set before [cell_state $block]

remove_fillers
global_route -start_incremental

# Only new and resized cells may move in legalisation
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6 -setup_margin 0 -max_buffer_percent 5
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net on a cell that is new, resized or moved are taken up and routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# The router's passes are bounded as in the route stage, so that a few violations it cannot clear don't
# keep it to its last pass
set passes {}
if {[info exists ::env(ROUTE_PASSES)] && $::env(ROUTE_PASSES) ne ""} {
  set passes [list -droute_end_iter $::env(ROUTE_PASSES)]
}
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 {*}$passes
set violations [drt::detailed_route_num_drvs]
puts "eco detailed route violations: $violations"
check_antennas -report_file $reports/eco_antennas.rpt

set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix FILLER_ $fillers
check_placement -verbose
global_connect

extract_both $reports
report_stage eco
file delete $reports/eco.spef
write_db $::env(STAGE_OUT)
