# Floorplan and scan targets of one placed level: utilization, keep-out, pin sides, macro orientation,
# scan chains and routing layers. Every miss is printed, and the script exits 1 on any miss.

set design $::env(DESIGN)
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0
set checks 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Layer and box of each shape of a routed wire
proc wire_shapes {wire} {
  set found {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $item]} {
      set shape [$item cget -shape]
      lappend found [list [$item cget -layer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $found
}

proc check {ok what} {
  incr ::checks
  if {$ok} {
    puts "PASS $what"
  } else {
    incr ::misses
    puts "MISS $what"
  }
}

# Utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The engine counts its rule macros, as its 52% start does; the top's engines and RAMs fill most of its
# core by design, so the top is held on the free area between them
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$design eq "rxa_engine"} {
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  set basis "of the core"
} else {
  set utilization [expr {$cell_area / ($core_area - $macro_area)}]
  set basis "of the core outside the macros"
}
check [expr {$utilization <= 0.70}] [format "placed utilization %.1f%% %s is at most 70%%" [expr {100 * $utilization}] $basis]

# Starting utilization, on the floorplan database after the scan swap: cells and rule macros over the core
if {$design eq "rxa_engine"} {
  if {[info exists ::env(FLOORPLAN_DB)] && [file exists $::env(FLOORPLAN_DB)]} {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $::env(FLOORPLAN_DB)
    set start_block [[$start_db getChip] getBlock]
    set start_area 0.0
    foreach inst [$start_block getInsts] {
      set master [$inst getMaster]
      set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set start_core [$start_block getCoreArea]
    set start [expr {$start_area / ([um [$start_core dx]] * [um [$start_core dy]])}]
    set unswapped 0
    foreach inst [$start_block getInsts] {
      if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        incr unswapped
      }
    }
    check [expr {abs($start - 0.52) <= 0.005 && $unswapped == 0}] \
      [format "engine start utilization: %.2f%% after the scan swap, 52%% wanted (%d flops not swapped)" [expr {100 * $start}] $unswapped]
  } else {
    check 0 "engine start utilization: no floorplan database (FLOORPLAN_DB) to measure"
  }
  set aspect [expr {[um [$core dy]] / [um [$core dx]]}]
  check [expr {abs($aspect - 0.71) <= 0.02}] [format "engine core aspect (height / width) %.3f is 0.71" $aspect]
} else {
  set aspect [expr {[um [$die dx]] / [um [$die dy]]}]
  check [expr {abs($aspect - 1.2) <= 0.03}] [format "top die aspect (width / height) %.3f is 1.2" $aspect]
}

# Routing layers
set top_layer [dict get {rxa_engine M6 rxa_top M7} $design]
check [expr {$::env(TOP_LAYER) eq $top_layer}] "flow routes signals up to $::env(TOP_LAYER), the level's $top_layer"
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_signal 0
set high_supply 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level && $design eq "rxa_engine"} {
          incr high_supply
        }
      }
    }
  } else {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [wire_shapes $wire] {
        set layer [lindex $shape 0]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          incr high_signal
        }
      }
    }
  }
}
check [expr {$high_signal == 0}] "no signal wire above $top_layer ($high_signal found)"
if {$design eq "rxa_engine"} {
  check [expr {$high_supply == 0}] "no supply wire above M6 in the engine ($high_supply found)"
}

# Pin sides
proc pin_side {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}

if {$design eq "rxa_engine"} {
  set sides {* south}
} else {
  set sides {s_axis_* west clk west rst_n west rpt_* east apb_* north pclk north presetn north
             test_mode south scan_en south scan_in* south scan_out* south}
}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set side [pin_side $bterm]
  if {$expected eq "" || $side ne $expected} {
    lappend wrong "$name ($side)"
  }
  if {$design eq "rxa_engine"} {
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$layer getName] ne "M5"} {
      lappend wrong "$name ([$layer getName])"
    }
  }
}
check [expr {[llength $wrong] == 0}] "every pin on its edge[expr {$design eq {rxa_engine} ? { on M5} : {}}] ([llength $wrong] wrong: [lrange $wrong 0 5])"

# Macro orientation and position
if {$design eq "rxa_engine"} {
  # Pins face the compare channel: west lane outer MY, inner R0; east lane mirrored
  set expected {0 0 MY 0 1 MY 0 2 R0 0 3 R0 1 0 R0 1 1 R0 1 2 MY 1 3 MY}
  foreach {lane slot orient} $expected {
    set inst [$block findInst "u_lane$lane.u_rule_slot$slot.u_macro"]
    if {$inst eq "NULL"} {
      set inst [$block findInst "u_lane$lane/u_rule_slot$slot/u_macro"]
    }
    check [expr {$inst ne "NULL" && [$inst getOrient] eq $orient}] \
      "lane $lane slot $slot macro is $orient"
  }
} else {
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach {name quadrant} {u_engine0 NW u_engine1 NE u_engine2 SW u_engine3 SE} {
    set box [[$block findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 < $centre_x ? "W" : "E"}]
    set y [expr {[$box yMin] > [[[$block findInst u_engine2] getBBox] yMax] ? "N" : "S"}]
    check [expr {"$y$x" eq $quadrant}] "$name lies in the $quadrant quadrant"
  }
  set west_gap [um [expr {[[[$block findInst u_engine1] getBBox] xMin] - [[[$block findInst u_engine0] getBBox] xMax]}]]
  set north_gap [um [expr {[[[$block findInst u_engine0] getBBox] yMin] - [[[$block findInst u_engine2] getBBox] yMax]}]]
  check [expr {$west_gap <= 12.0 && $north_gap <= 12.0}] [format "channels between engines %.2f and %.2f um are at most 12 um" $west_gap $north_gap]
}

# Keep-out
if {$design eq "rxa_top"} {
  set limit [expr {round(60.0 * $dbu)}]
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $limit && [$box yMin] < $limit} {
      lappend inside [$inst getName]
    }
  }
  check [expr {[llength $inside] == 0}] "no instance in the 60 um keep-out ([llength $inside] found)"
  set metal 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] < $limit && [$box yMin] < $limit} {
          incr metal
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [wire_shapes $wire] {
        lassign $shape layer x_min y_min
        if {$x_min < $limit && $y_min < $limit} {
          incr metal
        }
      }
    }
  }
  check [expr {$metal == 0}] "no wire or strap in the keep-out ($metal found)"
  set bumps 0
  set map [open $::env(BUMPS)]
  foreach line [split [read $map] "\n"] {
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
    lassign $line name net x y pad
    if {$x - $pad / 2 < 60.0 && $y - $pad / 2 < 60.0} {
      incr bumps
    }
  }
  close $map
  check [expr {$bumps == 0}] "no bump over the keep-out ($bumps found)"
}

# Scan chains: from each scan_in bit through SI and QN to the scan_out bit of the same number.
# Port and repair buffers may sit on the chain, so each hop searches through buffer trees.
proc next_hop {net bit depth} {
  if {$depth > 8} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$bit\]"} {
      return [list port ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set found [next_hop [[$inst findITerm Y] getNet] $bit [expr {$depth + 1}]]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

proc chain_walk {bit} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set flops {}
  while {[llength $flops] <= 100000} {
    lassign [next_hop $net $bit 0] kind inst
    if {$kind eq "port"} {
      return $flops
    } elseif {$kind ne "flop"} {
      return {}
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return {}
}

if {$design eq "rxa_engine"} {
  set chains {0 1 2 3}
} else {
  set chains {16 17 18 19 20}
}
set in_chains 0
foreach bit $chains {
  set flops [chain_walk $bit]
  set clocks {}
  foreach inst $flops {
    set clock_net [[$inst findITerm CLK] getNet]
    dict set clocks [expr {[string match *pclk* [$clock_net getName]] || [string match *apb* [$inst getName]] ? "pclk" : "clk"}] 1
  }
  incr in_chains [llength $flops]
  check [expr {[llength $flops] > 0}] "chain $bit runs from scan_in\[$bit\] to scan_out\[$bit\] through [llength $flops] flops"
  check [expr {[dict size $clocks] <= 1}] "chain $bit stays in one clock domain ([dict keys $clocks])"
  if {[llength $flops]} {
    check [expr {![regexp {stage1} [[lindex $flops end] getName]]}] "chain $bit does not end on a synchronizer's first stage"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
check [expr {$scan_flops > 0 && $scan_flops == $in_chains}] "every scan flop is on a chain ($in_chains of $scan_flops)"
if {$design eq "rxa_top"} {
  set wrong 0
  foreach engine {0 1 2 3} {
    foreach chain {0 1 2 3} {
      set bit [expr {4 * $engine + $chain}]
      # Through the port buffer, if there is one
      set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
      set nets [list $net]
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      set found 0
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[[$iterm getInst] getName] eq "u_engine$engine" && [[$iterm getMTerm] getName] eq "scan_in\[$chain\]"} {
            set found 1
          }
        }
      }
      if {!$found} {
        incr wrong
      }
    }
  }
  check [expr {$wrong == 0}] "each engine chain reaches its top scan_in bit ($wrong missing)"
}

puts [format "%d passed, %d failed" [expr {$checks - $misses}] $misses]
if {$misses} {
  exit 1
}
