# Engine taps and power grid

source $::env(FLOW_DIR)/scripts/load.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Well taps, with end caps on every row piece beside the macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Compare channels: the gap between a column with pins facing east (MY) and one with pins facing west (R0)
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [list [$box xMin] [$box xMax] [$inst getOrient]]
  set low [expr {[dict exists $columns $key] ? min([dict get $columns $key], [$box yMin]) : [$box yMin]}]
  dict set columns $key $low
  dict lappend column_tops $key [$box yMax]
}
set channels {}
set sorted [lsort -integer -index 0 [dict keys $columns]]
foreach west [lrange $sorted 0 end-1] east [lrange $sorted 1 end] {
  if {[lindex $west 2] eq "MY" && [lindex $east 2] eq "R0"} {
    set bottom [dict get $columns $west]
    set top [tcl::mathfunc::max {*}[dict get $column_tops $west]]
    lappend channels [list [lindex $west 1] $bottom [lindex $east 0] $top]
  }
}
if {[llength $channels] != 2} {
  error "expected one compare channel a lane, found [llength $channels]"
}

# Core grid: rails on M1 and M2, straps on M5 and M6, pins on M6. M5 is laid at half the M6 pitch, and the
# straps between the M6 pitch are kept only inside the compare channels (below).
set pitch 5.4
set m5_offset 0.3
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$pitch / 2}] -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro pins on M4 meet the M5 straps
define_pdn_grid -name rule_macros -voltage_domains CORE -macro -default -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid rule_macros -layers {M4 M5}

# The compare channels keep M6 only in a window one strap pitch wide near their centre line, so that the read
# buses keep their tracks. Their cells are fed from the M5 pairs under that window and, sideways, by the thin
# rails alone, so a channel keeps every half-pitch M5 pair within its rows, two of them under the window.
# Outside the channels those extra pairs are blocked while pdngen runs, and so is M5 over the halo beside each
# column of macro pins, where a strap would reach neither rails nor pins.
set pair 0.312
set window [expr {round(($pitch + $pair) / 2 * $dbu)}]
set halo [expr {round(1.0 * $dbu)}]
set m6 [$tech findLayer M6]
set m5 [$tech findLayer M5]
set blockers {}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set centre [expr {($x0 + $x1) / 2}]
  lappend blockers [odb::dbObstruction_create $block $m6 $x0 $y0 [expr {$centre - $window}] $y1]
  lappend blockers [odb::dbObstruction_create $block $m6 [expr {$centre + $window}] $y0 $x1 $y1]
  lappend blockers [odb::dbObstruction_create $block $m5 $x0 $y0 [expr {$x0 + $halo}] $y1]
  lappend blockers [odb::dbObstruction_create $block $m5 [expr {$x1 - $halo}] $y0 $x1 $y1]
}
set core [$block getCoreArea]
set step [expr {round($pitch * $dbu)}]
set first [expr {[$core xMin] + round(($m5_offset + $pitch / 2) * $dbu)}]
for {set x $first} {$x < [$core xMax]} {incr x $step} {
  set inside 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x > $x0 + $halo && $x < $x1 - $halo} {
      set inside 1
    }
  }
  if {!$inside} {
    set reach [expr {round($pair * $dbu)}]
    lappend blockers [odb::dbObstruction_create $block $m5 [expr {$x - $reach}] [$core yMin] [expr {$x + $reach}] [$core yMax]]
  }
}
pdngen
foreach blocker $blockers {
  odb::dbObstruction_destroy $blocker
}

# Each channel must have both nets' straps meeting M6 under its window
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  foreach net {VDD VSS} {
    set straps {}
    set vias {}
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box xMin] < $x0 || [$box xMax] > $x1} continue
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getBottomLayer] getName] eq "M5" && [$box yMin] > $y0 && [$box yMax] < $y1} {
            lappend vias [expr {([$box xMin] + [$box xMax]) / 2}]
          }
        } elseif {[[$box getTechLayer] getName] eq "M5" && [$box getDY] > ($y1 - $y0) / 2} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
    set all {}
    set fed {}
    foreach strap [lsort -integer -index 0 $straps] {
      lassign $strap left right
      set x [format %.3f [expr {$left / double($dbu)}]]
      lappend all $x
      foreach via $vias {
        if {$via > $left && $via < $right} {
          lappend fed $x
          break
        }
      }
    }
    if {[llength $fed] == 0} {
      error "channel from x [expr {$x0 / double($dbu)}] has no $net strap meeting M6"
    }
    puts "channel $net straps at x $all, meeting M6 at x $fed"
  }
}

# The margins west, east and north of the core are kept free of the engine's own routing on M1 to M6, so
# that its routed layout ends at the core's edge there, as its views from global route do. The top routes
# its nets through those margins; an engine wire there would lie closer to them than the top's router can
# see. The abstract leaves these obstructions out (flow/scripts/abstract.tcl). The south margin holds the pins.
set die [$block getDieArea]
set core [$block getCoreArea]
foreach name {M1 M2 M3 M4 M5 M6} {
  set layer [$tech findLayer $name]
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$core xMin] [$die yMax]
  odb::dbObstruction_create $block $layer [$core xMax] [$die yMin] [$die xMax] [$die yMax]
  odb::dbObstruction_create $block $layer [$core xMin] [$core yMax] [$core xMax] [$die yMax]
}

write_db $::env(STAGE_OUT)
