# Clock ECO on the routed database: a port register whose clock arrives too far from the registers' mean
# gets a leaf driver of the same size in another threshold flavour, and the driver of a pin over its slew
# limit the next faster flavour (below). The flavours share one layout, so no wire changes and the routed
# database stays as it is.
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

# Slew at SS and FF: the driver of a pin over its slew limit at either corner takes the next faster flavour.
# The kit's pins load more at FF, so a long net can miss there alone (clean-6: 12 pins of one net of 110
# loads, 327.2 ps at FF, 320.0 ps at SS). A swap is kept only if that pin's slew falls, no more pins miss at
# either corner, the worst port register stays within the target, setup at SS stays at or above the smaller
# of zero and its value before, and the worst hold slack through the driver, at SS and at FF, does not fall
# unless it stays at least ECO_SLEW_HOLD_FLOOR ps (default 5).
set hold_floor [expr {[info exists ::env(ECO_SLEW_HOLD_FLOOR)] ? $::env(ECO_SLEW_HOLD_FLOOR) : 5.0}]
proc slew_violators {} {
  set found {}
  foreach scene {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $scene
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
        if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
          dict set found $pin $slack
        }
      }
    }
  }
  return $found
}
proc worst_port_skew {port_regs} {
  lassign [port_skew $port_regs] mean skews
  set worst 0.0
  foreach {reg skew} $skews {
    if {abs($skew) > $worst} { set worst [expr {abs($skew)}] }
  }
  return $worst
}
# Worst hold slack in ps of the paths through a cell's outputs, at one corner
proc hold_through {cell scene} {
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set path_end [lindex [find_timing_paths -through $pin -path_delay min -scenes $scene \
                            -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} continue
    set value [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $value < $worst} { set worst $value }
  }
  return $worst
}
set slew_before [dict size [slew_violators]]
set rejected {}
foreach round {1 2 3} {
  set violators [slew_violators]
  if {[dict size $violators] == 0} break
  set changed 0
  dict for {pin slack0} $violators {
    if {![dict exists [slew_violators] $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      set new [next_flavour $master 1 $flavours]
      if {$new eq "" || [dict exists $rejected "$name $new"]} continue
      set count0 [dict size [slew_violators]]
      set setup0 [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
      set hold0 {}
      foreach scene {slow fast} { lappend hold0 [hold_through $cell $scene] }
      replace_cell $cell $new
      set after [slew_violators]
      set slack1 [expr {[dict exists $after $pin] ? [dict get $after $pin] : 1e9}]
      set setup1 [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
      set hold1 {}
      foreach scene {slow fast} { lappend hold1 [hold_through $cell $scene] }
      set hold_ok 1
      foreach h0 $hold0 h1 $hold1 {
        if {$h0 ne "" && $h1 ne "" && $h1 < $h0 && $h1 < $hold_floor} { set hold_ok 0 }
      }
      set skew1 [worst_port_skew $port_regs]
      if {$slack1 > $slack0 && [dict size $after] <= $count0 && $setup1 >= min(0.0, $setup0) && $hold_ok \
            && $skew1 <= $target} {
        dict set swaps $name $new
        set changed 1
        puts $log [format "slew: %s %s -> %s: %s %.1f -> %s ps of slack, %d -> %d pins over; setup WNS at SS %.1f -> %.1f ps; hold through it at SS, FF %s -> %s ps" \
          $name $master $new $pin $slack0 [expr {$slack1 > 1e8 ? "met" : $slack1}] $count0 [dict size $after] \
          $setup0 $setup1 $hold0 $hold1]
      } else {
        replace_cell $cell $master
        dict set rejected "$name $new" 1
        puts $log [format "slew: %s %s -> %s not kept (%s %.1f -> %s ps, %d -> %d pins over, setup %.1f -> %.1f ps, hold %s -> %s ps, port skew %.1f ps)" \
          $name $master $new $pin $slack0 [expr {$slack1 > 1e8 ? "met" : $slack1}] $count0 [dict size $after] \
          $setup0 $setup1 $hold0 $hold1 $skew1]
      }
    }
  }
  if {!$changed} break
}
puts $log "pins over the slew limit at SS or FF: $slew_before -> [dict size [slew_violators]]"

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
puts "eco_clock: [dict size $swaps] cells swapped"
odb::write_db $copy $::env(STAGE_OUT)
