# Routing ECO on the routed database: slew and hold repair on extracted parasitics, then the router again on
# the nets that changed and on the nets that the route stage left in violation.
#
# Extraction rewrites the wires of the loaded database and drops the router's patches. The first version of
# this stage extracted in its own session before its edits, and its router then found 485,253 violations in
# its first pass over the routed engine. The parasitics now come from a session of their own
# (flow/scripts/extract.tcl), and this session extracts only after it has written its database.
#
# ECO_PORT_SKEW (ps), where set, moves late port registers up their clock trees (below).
# ECO_SLEW=0 skips the slew and load repair.
# ECO_HOLD_MARGIN (ps) is the hold slack aimed for at SS and FF; ECO_BUFFER_PERCENT bounds the hold buffers
# as a share of the cells. ECO_REROUTE_DRC=1 takes up the wires of every signal net that the route stage's
# last violation report names, and ECO_REROUTE_ALL=1 those of every signal net. ROUTE_PASSES bounds the
# router's passes.

source $::env(FLOW_DIR)/scripts/load_corners.tcl
source $::env(FLOW_DIR)/scripts/report_stage.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS)
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 6}]
set buffer_percent [expr {[info exists ::env(ECO_BUFFER_PERCENT)] ? $::env(ECO_BUFFER_PERCENT) : 5}]
set reroute_drc [expr {[info exists ::env(ECO_REROUTE_DRC)] && $::env(ECO_REROUTE_DRC)}]

# Parasitics of the routed input, at both corners, from a session of its own
set ::env(SPEF_OUT) $reports/eco_in.spef
exec openroad -no_init -exit $::env(FLOW_DIR)/scripts/extract.tcl >& $reports/eco_extract.log
read_spef -corner slow $reports/eco_in.spef
read_spef -corner fast $reports/eco_in.spef
file delete $reports/eco_in.spef
report_stage eco_before

# Cells as they stand, so that moved, resized and new cells can be told apart afterwards
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

remove_fillers
set before [cell_state $block]
global_route -start_incremental

# Sign-off wants every register on a port path within 5% of the period of the mean clock arrival. A port
# register whose clock arrives more than ECO_PORT_SKEW ps after the mean is moved one level up its clock
# tree, from a buffer's output net to that buffer's input net, while it stays late and the level above is
# a buffer's too. Both nets are routed again.
set reconnected {}
if {[info exists ::env(ECO_PORT_SKEW)]} {
  source $::env(FLOW_DIR)/scripts/port_registers.tcl
  est::set_parasitics_src placement
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set port_regs [port_registers]
  set log [open $reports/eco_port_skew.txt w]
  puts $log "Port registers later than $::env(ECO_PORT_SKEW) ps after the mean clock arrival at SS, moved up their trees"
  # A move that leaves setup at the register's data pin below zero at SS is undone
  proc d_setup {reg} {
    set ends [find_timing_paths -to [get_pins -of_objects [get_cells $reg] -filter "direction==input"] \
                -path_delay max -scenes [sta::find_scene slow] -group_path_count 1 -endpoint_path_count 1]
    if {$ends eq ""} { return 1e9 }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
  }
  foreach round {1 2 3 4} {
    set moved 0
    foreach {reg clock mean skew} [port_skew $port_regs] {
      if {$skew <= $::env(ECO_PORT_SKEW)} continue
      set line [format "round %d: %s at %+.1f ps from the mean of %s, %.1f ps;" $round $reg $skew $clock $mean]
      set iterm [sta::sta_to_db_pin [port_clock_pin $reg]]
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {[[[$iterm getInst] getMaster] isBlock] || $driver eq "NULL"} {
        puts $log "$line not a cell, or no cell drives its clock"
        continue
      }
      set master [[[$driver getInst] getMaster] getName]
      if {![string match BUF* $master]} {
        puts $log "$line driven by [[$driver getInst] getName] ($master), not a buffer"
        continue
      }
      set upper ""
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set upper [$input getNet] }
      }
      if {$upper eq ""} continue
      $iterm disconnect
      $iterm connect $upper
      set slack [d_setup $reg]
      if {$slack < 0} {
        $iterm disconnect
        $iterm connect $net
        puts $log [format "%s %s -> %s undone: setup at its data pin %.1f ps" $line [$net getName] [$upper getName] $slack]
        continue
      }
      puts $log [format "%s %s -> %s, setup at its data pin %.1f ps" $line [$net getName] [$upper getName] $slack]
      dict set reconnected [$net getName] $net
      dict set reconnected [$upper getName] $upper
      incr moved
    }
    if {!$moved} break
  }
  set worst 0.0
  set worst_reg ""
  set over 0
  foreach {reg clock mean skew} [port_skew $port_regs] {
    if {abs($skew) > $::env(ECO_PORT_SKEW)} { incr over }
    if {abs($skew) > abs($worst)} { set worst $skew; set worst_reg $reg }
  }
  puts $log [format "after: worst port register %s at %+.1f ps from its clock's mean; %d of %d over" $worst_reg $worst $over [llength $port_regs]]
  close $log
  puts [exec cat $reports/eco_port_skew.txt]
  unset_case_analysis [get_ports {test_mode scan_en}]
}

# A net that the repair changes is estimated from its placement; the others keep their extracted parasitics
est::set_parasitics_src placement

# Only new and resized cells may move in legalisation
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# ECO_SLEW=0 leaves slew and load as the route stage left them, so that only hold buffers are added
# ECO_DESIGN_SLEW (ps) gives the design a slew limit, which reaches the engines' inputs: their Liberty
# views set none, and the long nets into them are otherwise left as they are
if {![info exists ::env(ECO_SLEW)] || $::env(ECO_SLEW)} {
  if {[info exists ::env(ECO_DESIGN_SLEW)]} {
    set_max_transition $::env(ECO_DESIGN_SLEW) [current_design]
  }
  repair_design -slew_margin 10 -cap_margin 10
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $buffer_percent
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
set changed 0
set kinds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  if {![dict exists $before $name]} {
    dict incr kinds new
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $now 0]} {
    dict incr kinds resized
  } else {
    dict incr kinds "moved ([$inst getPlacementStatus], [[$inst getMaster] getName])"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: $changed cells new, resized or moved"
dict for {kind count} $kinds {
  puts "eco:   $count $kind"
}
dict for {name net} $reconnected {
  dict set touched $name $net
}

# Nets that the route stage left in violation
if {$reroute_drc} {
  set handle [open $reports/route_drc.rpt]
  set found 0
  while {[gets $handle line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "route_drc.rpt names net $name, which the database doesn't hold"
      }
      if {[$net isSpecial]} continue
      dict set touched $name $net
      incr found
    }
  }
  close $handle
  puts "eco: $found net entries in the route stage's violations"
}

proc take_up {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# ECO_REROUTE_ALL=1 takes up the wires of every signal net and keeps the global routes as guides, so that
# the router starts from no wire at all and finds no pin left without access among old wires (DRT-1231)
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  take_up $net
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# A trial can stop here, ahead of the router (ECO_DRY_RUN=1), and write nothing
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  report_stage eco_dry
  exit
}

# The router runs in a session of its own, on the database as it stands here, and writes the stage's
# output. On the top's route-6 it named a pin without an access point (DRT-1231) at the start of its first
# pass and then stayed at 10% of that pass for 40 minutes, against 2.5 minutes from 10% to 20% in the
# route stage. So the router's log is watched: when it names such a pin, the router is stopped, the wires
# of every net on that cell and on the cells within ECO_ACCESS_HALO um of it are taken up, and the router
# starts again, up to eight times.
set halo [expr {[info exists ::env(ECO_ACCESS_HALO)] ? $::env(ECO_ACCESS_HALO) : 2.0}]
set dbu [$block getDbUnitsPerMicron]
set pre [file rootname $::env(STAGE_OUT)]_pre.odb
proc neighbour_nets {block iterm halo dbu} {
  set box [[$iterm getInst] getBBox]
  set margin [expr {round($halo * $dbu)}]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set nets {}
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} continue
    if {[[$inst getMaster] isBlock]} continue
    foreach it [$inst getITerms] {
      set net [$it getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}
for {set attempt 1} {1} {incr attempt} {
  write_db $pre
  set router_log $reports/eco_router_$attempt.log
  set pid [exec env STAGE_IN=$pre STAGE_OUT=$::env(STAGE_OUT) \
             openroad -no_init -exit $::env(FLOW_DIR)/scripts/eco_route.tcl >& $router_log &]
  puts "eco: router attempt $attempt (process $pid), log $router_log"
  set pins {}
  while {1} {
    after 15000
    set handle [open $router_log]
    set output [read $handle]
    close $handle
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    set state ""
    if {[file exists /proc/$pid/stat]} {
      set handle [open /proc/$pid/stat]
      set state [lindex [split [read $handle]] 2]
      close $handle
    }
    if {$pins ne ""} {
      catch {exec kill $pid}
      after 2000
      break
    }
    if {$state eq "" || $state eq "Z"} break
  }
  if {$pins eq ""} {
    puts $output
    if {![regexp {eco route: written} $output]} {
      error "eco detailed route failed, see $router_log"
    }
    break
  }
  if {$attempt >= 8} {
    error "eco detailed route: pins without access points after $attempt attempts, see $router_log"
  }
  set taken 0
  foreach {-> pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "the router names pin $pin, which the database doesn't hold"
    }
    dict for {name net} [neighbour_nets $block $iterm $halo $dbu] {
      take_up $net
      incr taken
    }
    puts "eco: attempt $attempt: $pin has no access point; wires of $taken nets around it taken up"
  }
}
file delete $pre
