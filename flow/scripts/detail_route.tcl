# Decap and filler, then the detailed route

source $::env(FLOW_DIR)/scripts/load_corners.tcl
set reports $::env(REPORTS)

# Decap and filler go in before the route, because cells added to a routed design can break spacing to
# its wires. Every row is filled, as the kit's deck expects.
filler_placement -prefix FILLER_ {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
  -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) -verbose 1

check_antennas -report_file $reports/route_antennas.rpt
set violations [drt::detailed_route_num_drvs]
puts "detailed route violations: $violations"
write_db $::env(STAGE_OUT)
