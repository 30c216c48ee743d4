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

# Core grid: rails on M1 and M2, straps on M5 and M6, pins on M6
set pitch 5.4
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro pins on M4 meet the M5 straps
define_pdn_grid -name rule_macros -voltage_domains CORE -macro -default -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid rule_macros -layers {M4 M5}

# The compare channels keep one M5 pair near their centre line and nothing else on M5 and M6, so that the
# read buses keep their tracks. The pair feeds the channel's rails and meets the M6 straps below the macros.
# While pdngen runs, each channel is blocked except for a window one strap pitch wide, which always holds
# exactly one whole pair.
set pair 0.312
set window [expr {round(($pitch + $pair) / 2 * $dbu)}]
set centres {}
set blockers {}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set centre [expr {($x0 + $x1) / 2}]
  lappend centres $centre
  foreach layer {M5 M6} {
    set layer [$tech findLayer $layer]
    lappend blockers [odb::dbObstruction_create $block $layer $x0 $y0 [expr {$centre - $window}] $y1]
    lappend blockers [odb::dbObstruction_create $block $layer [expr {$centre + $window}] $y0 $x1 $y1]
  }
}
pdngen
foreach blocker $blockers {
  odb::dbObstruction_destroy $blocker
}

foreach centre $centres {
  foreach net {VDD VSS} {
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && abs([$box xMin] - $centre) < $window} {
          lappend straps [format %.3f [expr {[$box xMin] / double($dbu)}]]
        }
      }
    }
    if {[llength $straps] != 1} {
      error "channel at x [expr {$centre / double($dbu)}] has $net straps at {$straps}"
    }
    puts "channel strap $net at x $straps"
  }
}

write_db $::env(STAGE_OUT)
