# Top global route in CUGR, repair on its parasitics and antennas

source $::env(FLOW_DIR)/scripts/load_corners.tcl
source $::env(FLOW_DIR)/scripts/report_stage.tcl
set reports $::env(REPORTS)
file delete {*}[glob -nocomplain $reports/congestion_*.rpt]

# The engine's abstract obstructs M1 to M6 up to 0.529 um from its west edge and 1.08 um from its east
# edge, where its M6 supply stripes end. In the first build's detailed route (route-7), top nets took M6
# and V6 into those margins: 28 of its 66 violations were M6 shorts against the supplies there, and the
# deck found 18 bent M6 wires (M6.AUX.3) at u_engine2's east edge (top-5). No engine pin lies in them on
# M6, so M6 is obstructed over the west and east margins of each engine; the other layers stay free, since
# obstructing every layer there tripled the first global route's overflow (probe-margins).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[$block getTech] findLayer M6]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "rxa_engine"} continue
  if {[$inst getOrient] ne "R0"} { error "[$inst getName]: the margin obstruction expects R0" }
  set obs_x0 ""
  set obs_x1 ""
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne "M6"} continue
    set obs_x0 [expr {$obs_x0 eq "" ? [$box xMin] : min($obs_x0, [$box xMin])}]
    set obs_x1 [expr {$obs_x1 eq "" ? [$box xMax] : max($obs_x1, [$box xMax])}]
  }
  if {$obs_x0 eq ""} { error "[$inst getName]: no M6 obstruction in its abstract" }
  set bbox [$inst getBBox]
  lassign [$inst getLocation] x y
  odb::dbObstruction_create $block $m6 [$bbox xMin] [$bbox yMin] [expr {$x + $obs_x0}] [$bbox yMax]
  odb::dbObstruction_create $block $m6 [expr {$x + $obs_x1}] [$bbox yMin] [$bbox xMax] [$bbox yMax]
  puts [format "%s: M6 obstructed over its margins, x %.3f to %.3f and %.3f to %.3f um" [$inst getName] \
    [expr {[$bbox xMin] / double($dbu)}] [expr {($x + $obs_x0) / double($dbu)}] \
    [expr {($x + $obs_x1) / double($dbu)}] [expr {[$bbox xMax] / double($dbu)}]]
}

# GRT_EDGE_M7 (um, off unless set) obstructs M7 over a strip that wide inside each engine's west and east
# edges. CUGR puts a via stack under any M7 column with room, so nets that cross an engine on M7 and end in
# the channel beside it came down just inside the engine, through its M1-M6 obstruction, which CUGR reads as
# overflow and leaves: in route-10, 66 of the 81 violations were such stacks, 50 of them within 1.2 um of
# u_engine3's west edge. With a 1.2 um strip, the nets whose guides reach into an engine's obstruction at
# its west or east edge fell from 118 to 83 at the end of this stage (trial grtD), but one long net from
# u_merge across u_engine3 to the column channel grew, and setup at SS fell from +3.6 to -24.4 ps (grtE);
# the Makefile leaves it off.
if {[info exists ::env(GRT_EDGE_M7)] && $::env(GRT_EDGE_M7) > 0} {
  set m7 [[$block getTech] findLayer M7]
  set strip [expr {round($::env(GRT_EDGE_M7) * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rxa_engine"} continue
    set bbox [$inst getBBox]
    odb::dbObstruction_create $block $m7 [$bbox xMin] [$bbox yMin] [expr {[$bbox xMin] + $strip}] [$bbox yMax]
    odb::dbObstruction_create $block $m7 [expr {[$bbox xMax] - $strip}] [$bbox yMin] [$bbox xMax] [$bbox yMax]
  }
  puts "M7 obstructed $::env(GRT_EDGE_M7) um inside each engine's west and east edges"
}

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

# Slew and load first, then setup and hold, in rounds. In the first two the nets keep their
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
#
# Like the first two rounds, the fourth estimates the nets that it changes from their placement: with the
# global routes as the source, the third round's incremental route had left some legalized pins unreached
# (EST-0026), and the fourth round's slew repair stopped on one such net (RSZ-0074: net5568, routes to 7 of
# its 10 pins) in the first build on the engine views read back through a SPEF. The third round can stop
# the same way, which it did on views that also limited the engine inputs' slew (net5343, 23 of 25 pins;
# runs/index.rst, Top on the engine views read back through a SPEF).

# GRT_HOLD_MARGIN (ps) is the hold slack aimed for at both corners, 6 unless set
set hold_margin [expr {[info exists ::env(GRT_HOLD_MARGIN)] ? $::env(GRT_HOLD_MARGIN) : 6}]

# Registers that capture an engine output get a hold uncertainty of GRT_ENGINE_HOLD_MARGIN ps at their
# clock pins during the repair rounds only. It stands in place of the clocks' own 8 ps (OpenSTA takes a
# pin's uncertainty before its clock's), so 30 gives 22 ps more margin. In route-9, u_engine1/evt_flow[6]
# went straight into u_merge.g_engine[1].event_word[32] with no cell on the path: it met hold here and
# missed by 26.8 ps at FF once routed.
set engine_capture {}
if {[info exists ::env(GRT_ENGINE_HOLD_MARGIN)] && $::env(GRT_ENGINE_HOLD_MARGIN) > 0} {
  set engine_outputs [get_pins -of_objects [get_cells -filter "ref_name==rxa_engine" *] -filter "direction==output"]
  if {[llength $engine_outputs] == 0} { error "no engine outputs found" }
  foreach path_end [find_timing_paths -through $engine_outputs -path_delay min -scenes [sta::find_scene fast] \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [$path_end pin]]
    if {$cell eq "" || [get_property $cell ref_name] eq "rxa_engine"} continue
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
    if {[llength $clock_pin] == 1} {
      lappend engine_capture $clock_pin
    }
  }
  if {$engine_capture eq ""} { error "no register captures an engine output" }
  set_clock_uncertainty -hold $::env(GRT_ENGINE_HOLD_MARGIN) $engine_capture
  puts "engine outputs: [llength $engine_outputs] pins, captured by [llength $engine_capture] registers,\
    hold uncertainty $::env(GRT_ENGINE_HOLD_MARGIN) ps there"
}

# Registers that capture an input port whose name starts with GRT_INPUT_HOLD_PORTS get a hold uncertainty
# of GRT_INPUT_HOLD_MARGIN ps in the same way. In route-10 the stream inputs into u_ingress met hold here
# with the 6 ps margin and missed by up to 7.8 ps at FF once routed (top-8), since the routed tree moved
# their capture clocks against the port budget's reference. The margin on every input (trial grtD) also buffered rpt_ready into u_merge's report
# registers, and setup there fell to -28.0 ps at SS.
set input_capture {}
if {[info exists ::env(GRT_INPUT_HOLD_MARGIN)] && $::env(GRT_INPUT_HOLD_MARGIN) > 0} {
  set inputs [get_ports -filter "direction==input" "$::env(GRT_INPUT_HOLD_PORTS)*"]
  if {[llength $inputs] == 0} { error "no input port starts with $::env(GRT_INPUT_HOLD_PORTS)" }
  foreach path_end [find_timing_paths -from $inputs -path_delay min -scenes [sta::find_scene fast] \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [$path_end pin]]
    if {$cell eq "" || [get_property $cell ref_name] eq "rxa_engine"} continue
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
    if {[llength $clock_pin] == 1 && [lsearch -exact $engine_capture $clock_pin] < 0} {
      lappend input_capture $clock_pin
    }
  }
  if {$input_capture eq ""} { error "no register captures an input port" }
  set_clock_uncertainty -hold $::env(GRT_INPUT_HOLD_MARGIN) $input_capture
  puts "input ports: captured by [llength $input_capture] registers, hold uncertainty $::env(GRT_INPUT_HOLD_MARGIN) ps there"
}

# The engines' own clock pins get a hold uncertainty of GRT_ENGINE_INPUT_HOLD_MARGIN ps, for the paths that
# the engines capture. The engine views leave out the 5% OCV of the engine's own paths, and the own flat
# check on route-10 read hold at FF down to -8.5 ps on such paths (g_rule[2].lane_q into u_engine2/rule_lane_q,
# TNS -172.8 ps) where sign-off, on the views, read them met.
set engine_clock_pins {}
if {[info exists ::env(GRT_ENGINE_INPUT_HOLD_MARGIN)] && $::env(GRT_ENGINE_INPUT_HOLD_MARGIN) > 0} {
  set engine_clock_pins [get_pins -of_objects [get_cells -filter "ref_name==rxa_engine" *] -filter "name==clk"]
  if {[llength $engine_clock_pins] != 4} { error "found [llength $engine_clock_pins] engine clock pins, not 4" }
  set_clock_uncertainty -hold $::env(GRT_ENGINE_INPUT_HOLD_MARGIN) $engine_clock_pins
  puts "engine clock pins: hold uncertainty $::env(GRT_ENGINE_INPUT_HOLD_MARGIN) ps on the paths they capture"
}

# GRT_SLEW_MARGIN (%) is the last round's slew and load margin, 20 unless set. At 30 it cost 18 ps of setup
# at SS (trial grtH1) and left the BUFx3 drivers of route-10's slew misses as they were: those nets grew in
# the detailed route, not here.
set last_margin [expr {[info exists ::env(GRT_SLEW_MARGIN)] ? $::env(GRT_SLEW_MARGIN) : 20}]

foreach round {1 2 3 4} {
  # The engine inputs' slew limit of the tree stage holds here as well, except in the third round, which
  # stopped with it in grt-8a. The 1e6 ps lifts it, since the tighter of the design's and Liberty's counts.
  set_max_transition [expr {$round == 3 ? 1e6 : 320}] [current_design]
  estimate_parasitics -global_routing
  if {$round != 3} {
    est::set_parasitics_src placement
  }
  global_route -start_incremental
  # The last round's margin is wider: after the detailed route of the first build, sign-off found 48 pins
  # over the slew limit at SS (worst 415.5 ps against 320, and 403 ps at TT, so from the wire) that this
  # stage had passed with a margin of 10%.
  # In route-10, sign-off still found 8 pins over the limit at SS (worst 372.6 ps), the inputs of
  # inverters in the column channel on payload nets from BUFx3 feeders in the band, about 165 um away.
  set margin [expr {$round < 4 ? 10 : $last_margin}]
  repair_design -slew_margin $margin -cap_margin $margin
  if {$round < 4} {
    # Unbuffering is left out: with the incremental routes, its removal of a buffer crashed OpenROAD
    # (signal 11 in the global router's removeNet) in the second round of trial grt-9b.
    repair_timing -setup -setup_margin 5 -sequence "vt_swap,sizeup,swap,buffer,clone,split"
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 30
  }
  detailed_placement -max_displacement {400 200}
  global_route -use_cugr -end_incremental -allow_congestion \
    -congestion_report_file $reports/congestion_repair$round.rpt
}

if {$engine_capture ne ""} {
  unset_clock_uncertainty -hold $engine_capture
}
if {$input_capture ne ""} {
  unset_clock_uncertainty -hold $input_capture
}
if {$engine_clock_pins ne ""} {
  unset_clock_uncertainty -hold $engine_clock_pins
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
