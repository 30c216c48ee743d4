# Clock ECO on the routed database: a port register whose clock arrives too far from the registers' mean
# gets a leaf driver of the same size in another threshold flavour. The flavours share one layout, so no
# wire changes and the routed database stays as it is.
#
# Sign-off wants every register on a port path within 5% of the period of the mean clock arrival at every
# corner (ASAP7). The target here, ECO_PORT_SKEW in ps, leaves room for the difference between this
# extraction and sign-off's.

source $::env(FLOW_DIR)/scripts/load_corners.tcl
source $::env(FLOW_DIR)/scripts/report_stage.tcl
set reports $::env(REPORTS)
set target $::env(ECO_PORT_SKEW)

# Extraction rewrites the wires of the loaded database and drops the router's patches, so it serves the
# analysis only: the swaps are made on a second copy of the input database, which is the one written.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/eco_clock.spef
read_spef -corner slow $reports/eco_clock.spef
read_spef -corner fast $reports/eco_clock.spef
file delete $reports/eco_clock.spef

# Functional mode, as sign-off reads it: the test inputs held, so that scan_en reaches no register
set_case_analysis 0 [get_ports {test_mode scan_en}]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Registers on port paths: those that an input other than a clock reaches, and those that reach an output
proc port_registers {clock_ports} {
  set regs {}
  foreach reg [all_registers -cells] {
    dict set regs [get_full_name $reg] 0
  }
  set found {}
  set inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports [get_full_name $port]] < 0} {
      lappend inputs $port
    }
  }
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
    set name [get_full_name $cell]
    if {[dict exists $regs $name]} { dict set found $name 1 }
  }
  foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
    set name [get_full_name $cell]
    if {[dict exists $regs $name]} { dict set found $name 1 }
  }
  return [dict keys $found]
}

proc clock_pin {reg} {
  return [lindex [get_pins -of_objects [get_cells $reg] -filter "direction==input && name==CLK"] 0]
}

# Mean arrival at every register's clock pin, and each port register's distance from it. The pin property
# gives the latest arrival over the loaded corners, which is SS's; sign-off's check then reads TT and FF.
proc port_skew {port_regs} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  set mean [expr {$sum / $count}]
  set result {}
  foreach reg $port_regs {
    set arrival [get_property [clock_pin $reg] arrival_max_rise]
    lappend result $reg [expr {$arrival - $mean}]
  }
  return [list $mean $result]
}

# Flavours from slow to fast; a late register's leaf takes the next faster one, an early one's the next slower
set flavours {R L SL}
proc next_flavour {master step flavours} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} { return "" }
  set index [expr {[lsearch -exact $flavours $vt] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} { return "" }
  return $base[lindex $flavours $index]
}

set port_regs [port_registers $clock_ports]
puts "eco_clock: [llength $port_regs] port registers, target $target ps"
set hold_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set setup_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]

set log [open $reports/eco_clock.txt w]
puts $log "Clock ECO: port registers over $target ps from the mean clock arrival, and the leaf drivers swapped"
puts $log "[llength $port_regs] port registers"
set swaps {}
foreach round {1 2 3} {
  set changed 0
  lassign [port_skew $port_regs] mean skews
  foreach {reg skew} $skews {
    if {abs($skew) <= $target} continue
    set step [expr {$skew > 0 ? 1 : -1}]
    set pin [clock_pin $reg]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    set leaf [get_cells -of_objects $driver]
    set leaf_name [get_full_name $leaf]
    set master [get_property $leaf ref_name]
    set new [next_flavour $master $step $flavours]
    puts $log [format "round %d: %s at %+.1f ps from the mean %.1f ps; leaf %s %s -> %s" $round \
      $reg $skew $mean $leaf_name $master [expr {$new eq "" ? "none left" : $new}]]
    if {$new eq ""} continue
    replace_cell $leaf $new
    dict set swaps $leaf_name $new
    set changed 1
  }
  if {!$changed} break
}

lassign [port_skew $port_regs] mean skews
set worst 0.0
set worst_reg ""
foreach {reg skew} $skews {
  if {abs($skew) > abs($worst)} { set worst $skew; set worst_reg $reg }
}
puts $log [format "after: mean %.1f ps, worst port register %s at %+.1f ps" $mean $worst_reg $worst]
set hold_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set setup_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
puts $log [format "setup WNS at SS %.1f -> %.1f ps, hold WNS at FF %.1f -> %.1f ps" \
  $setup_before $setup_after $hold_before $hold_after]
close $log
puts [exec cat $reports/eco_clock.txt]

# A swap that breaks hold or setup is not kept: the stage fails instead
if {($hold_after < 0 && $hold_after < $hold_before) || ($setup_after < 0 && $setup_after < $setup_before)} {
  puts stderr "eco_clock: the swaps leave timing worse and below zero"
  exit 1
}

# The swaps on a fresh copy of the routed database
set copy [odb::dbDatabase_create]
odb::read_db $copy $::env(STAGE_IN)
set block [[$copy getChip] getBlock]
dict for {name master} $swaps {
  # The database keeps the brackets of bus indexes escaped, the timer's names don't
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\[ \] \\]} $name]]
  }
  set new [$copy findMaster $master]
  if {$inst eq "NULL" || $new eq "NULL" || ![$inst swapMaster $new]} {
    puts stderr "eco_clock: cannot swap $name to $master"
    exit 1
  }
}
puts "eco_clock: [dict size $swaps] leaf drivers swapped"
odb::write_db $copy $::env(STAGE_OUT)
