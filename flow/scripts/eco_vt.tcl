# Timing ECO on the routed database by threshold flavour alone: a cell on a path that misses setup at SS
# takes the next faster flavour, and one on a path that misses hold at FF the next slower one, where the
# other check keeps its margin. The flavours share one layout, so no wire changes and the routed database
# stays as it is (the router's passes over the top take hours, and its ECO route stopped with DRT-1231).
#
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps) are the slacks aimed for. ECO_ROUNDS bounds the passes over
# the missing paths and ECO_TRIES the swaps tried in each phase, since each try times the whole design
# again (on the top's route-5, 285 kept swaps and the tries around them took about 47 minutes). A swap is
# kept only if its path's endpoint gains and neither the worst setup nor the worst hold slack over SS and
# FF falls below zero or below its value before; the stage fails if the swaps together leave either worse
# and below zero.
#
# Two more phases follow the data-path phases:
# - Slew at SS: the driver of each pin over its slew limit takes the next faster flavour, kept if that pin's
#   slew falls, no more pins are over their limit and timing keeps its floors.
# - Hold by the capture clock (ECO_CLOCK_LEVELS > 0): where a hold path still misses and its data-path
#   cells have no slower flavour left, the buffers of its capture clock, from the register up to
#   ECO_CLOCK_LEVELS levels, take the next faster flavour one at a time. Such a swap moves the clock of
#   every register below that buffer, so it is kept only if the endpoint gains, the worst hold slack does
#   not fall, and the worst setup slack stays at or above the smaller of ECO_SETUP_MARGIN and its value
#   before, and no more endpoints miss hold.

source $::env(FLOW_DIR)/scripts/load_corners.tcl
source $::env(FLOW_DIR)/scripts/report_stage.tcl
set reports $::env(REPORTS)
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5.0}]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 20}]
set max_tries [expr {[info exists ::env(ECO_TRIES)] ? $::env(ECO_TRIES) : 400}]
set clock_levels [expr {[info exists ::env(ECO_CLOCK_LEVELS)] ? $::env(ECO_CLOCK_LEVELS) : 0}]
# Tries of the phase under way, and of all phases
set tries 0
set all_tries 0
set rejected {}

# Extraction rewrites the wires of the loaded database and drops the router's patches, so it serves the
# analysis only: the swaps are made on a second copy of the input database, which is the one written.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/eco_vt.spef
read_spef -corner slow $reports/eco_vt.spef
read_spef -corner fast $reports/eco_vt.spef
file delete $reports/eco_vt.spef

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
# Worst slack over both corners, in ps
proc worst {check} {
  return [sta::time_sta_ui [expr {min([sta::worst_slack_scene $::slow $check], [sta::worst_slack_scene $::fast $check])}]]
}
proc setup_wns {} { return [worst max] }
proc hold_wns {} { return [worst min] }

# Flavours from slow to fast
set flavours {R L SL}
proc next_flavour {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} { return "" }
  set index [expr {[lsearch -exact $::flavours $vt] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} { return "" }
  return $base[lindex $::flavours $index]
}

# Cells of the data path of one path end: not the clock network, not the macros and partitions
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[sta::is_clock_src $pin] || [sta::is_clock $pin]} continue
    if {[catch {get_cells -quiet -of_objects $pin} cell] || $cell eq ""} continue
    if {[lsearch -exact $cells $cell] >= 0} continue
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master] || [string match ICG* $master]} continue
    lappend cells $cell
  }
  return $cells
}

# Worst slack in ps of the paths through or to a pin, at one corner: max (setup) or min (hold)
proc path_slack {option pin check scene} {
  set path_end [lindex [find_timing_paths $option $pin -path_delay $check -scenes $scene \
                          -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} { return "" }
  return [sta::time_sta_ui [$path_end slack]]
}

# Worst slack through a cell's outputs
proc cell_slack {cell check scene} {
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set value [path_slack -through $pin $check $scene]
    if {$value eq ""} continue
    if {$worst eq "" || $value < $worst} { set worst $value }
  }
  return $worst
}

set setup_before [setup_wns]
set hold_before [hold_wns]
set log [open $reports/eco_vt.txt w]
puts $log [format "Flavour ECO: setup WNS %.1f ps, hold WNS %.1f ps before (worst of SS and FF)" $setup_before $hold_before]
set swaps {}

# Endpoints and data-path cells of the paths below a slack, taken out of the path ends at once: the next
# path search or timing update deletes the path ends that a search returned
proc missing_paths {check scene margin count} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $check -scenes $scene -group_path_count $count \
                      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    lappend found [$path_end pin] [path_cells $path_end]
  }
  return $found
}

# A swap is kept if the slack of the path's endpoint improves and the other check keeps its floor: its
# worst slack may not fall below min(0, its value before the swap), nor the same check's worst slack
# CHECK is the endpoint's check (max or min). SETUP_FLOOR and HOLD_FLOOR cap the floors: the worst slack
# may not fall below min(FLOOR, its value before).
# With COUNTED, the count of endpoints that miss hold may not grow either.
proc try_swap {cell step endpoint scene {check ""} {setup_floor 0.0} {hold_floor 0.0} {counted 0}} {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set new [next_flavour $master $step]
  if {$new eq "" || [dict exists $::rejected "$name $new"] || $::tries >= $::max_tries} { return 0 }
  incr ::tries
  incr ::all_tries
  if {$check eq ""} { set check [expr {$step > 0 ? "max" : "min"}] }
  set setup0 [setup_wns]
  set hold0 [hold_wns]
  set aim0 [path_slack -to $endpoint $check $scene]
  set count0 [sta::endpoint_violation_count min]
  replace_cell $cell $new
  set setup1 [setup_wns]
  set hold1 [hold_wns]
  set aim1 [path_slack -to $endpoint $check $scene]
  set count1 [sta::endpoint_violation_count min]
  set keep [expr {$aim1 > $aim0 + 0.05 && $setup1 >= min($setup_floor, $setup0) && $hold1 >= min($hold_floor, $hold0)
                  && (!$counted || $count1 <= $count0)}]
  if {!$keep} {
    replace_cell $cell $master
    dict set ::rejected "$name $new" 1
    return 0
  }
  dict set ::swaps $name $new
  puts $::log [format "%s %s -> %s: endpoint %.1f -> %.1f ps; setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps" \
    $name $master $new $aim0 $aim1 $setup0 $setup1 $hold0 $hold1]
  return 1
}

# Setup at SS: the worst path ends first; its cells with hold to spare go faster, one at a time
for {set round 1} {$round <= $rounds} {incr round} {
  if {[setup_wns] >= $setup_margin} break
  set changed 0
  foreach {endpoint cells} [missing_paths max slow $setup_margin 20] {
    set now [path_slack -to $endpoint max slow]
    if {$now ne "" && $now >= $setup_margin} continue
    foreach cell $cells {
      set hold [cell_slack $cell min fast]
      if {$hold ne "" && $hold < $hold_margin + 10.0} continue
      incr changed [try_swap $cell 1 $endpoint slow]
    }
  }
  if {!$changed || $tries >= $max_tries} break
}

# Hold at FF, then at SS: the cells of the missing paths with setup to spare go slower
set tries 0
for {set round 1} {$round <= $rounds} {incr round} {
  if {[hold_wns] >= $hold_margin} break
  set changed 0
  foreach scene {fast slow} {
    foreach {endpoint cells} [missing_paths min $scene $hold_margin 50] {
      set now [path_slack -to $endpoint min $scene]
      if {$now ne "" && $now >= $hold_margin} continue
      foreach cell $cells {
        set setup [cell_slack $cell max slow]
        if {$setup ne "" && $setup < $setup_margin + 30.0} continue
        incr changed [try_swap $cell -1 $endpoint $scene]
      }
    }
  }
  if {!$changed || $tries >= $max_tries} break
}

# Hold by the capture clock: the clock buffers above a missing endpoint's register, nearest first
proc capture_clock_cells {endpoint levels} {
  set cells {}
  if {[catch {get_cells -of_objects $endpoint} register] || $register eq ""} { return {} }
  set pin [get_pins -quiet -of_objects $register -filter "is_register_clock==1"]
  for {set level 0} {$level < $levels && [llength $pin] == 1} {incr level} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^BUF.*_ASAP7_75t_(R|L|SL)$} $master]} break
    lappend cells $cell
    set pin [get_pins -quiet -of_objects $cell -filter "direction==input"]
  }
  return $cells
}
if {$clock_levels > 0} {
  set tries 0
  for {set round 1} {$round <= $rounds} {incr round} {
    if {[hold_wns] >= 0.0} break
    set changed 0
    foreach scene {fast slow} {
      foreach {endpoint cells} [missing_paths min $scene 0.0 20] {
        set now [path_slack -to $endpoint min $scene]
        if {$now ne "" && $now >= 0.0} continue
        foreach cell [capture_clock_cells $endpoint $clock_levels] {
          incr changed [try_swap $cell 1 $endpoint $scene min $setup_margin 1e9 1]
        }
      }
    }
    if {!$changed || $tries >= $max_tries} break
  }
}

# Slew at SS: pins over their limit, as the check-types report lists them, with their slack in ps
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes slow
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
      dict set found $pin $slack
    }
  }
  return $found
}
set tries 0
set slew_before [dict size [slew_violators]]
for {set round 1} {$round <= $rounds} {incr round} {
  set violators [slew_violators]
  if {[dict size $violators] == 0} break
  set changed 0
  dict for {pin slack0} $violators {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      set new [next_flavour $master 1]
      if {$new eq "" || [dict exists $rejected "$name $new"] || $tries >= $max_tries} continue
      incr tries
      incr all_tries
      set count0 [dict size [slew_violators]]
      set setup0 [setup_wns]
      set hold0 [hold_wns]
      replace_cell $cell $new
      set after [slew_violators]
      set slack1 [expr {[dict exists $after $pin] ? [dict get $after $pin] : 1e9}]
      set setup1 [setup_wns]
      set hold1 [hold_wns]
      if {$slack1 > $slack0 && [dict size $after] <= $count0 && $setup1 >= min(0.0, $setup0) \
            && $hold1 >= min(0.0, $hold0)} {
        dict set swaps $name $new
        incr changed
        puts $log [format "%s %s -> %s: slew slack at %s %.1f -> %s ps, %d -> %d pins over; setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps" \
          $name $master $new $pin $slack0 [expr {$slack1 > 1e8 ? "met" : $slack1}] $count0 [dict size $after] $setup0 $setup1 $hold0 $hold1]
      } else {
        replace_cell $cell $master
        dict set rejected "$name $new" 1
      }
    }
  }
  if {!$changed || $tries >= $max_tries} break
}
set slew_after [dict size [slew_violators]]

set setup_after [setup_wns]
set hold_after [hold_wns]
puts $log [format "after %d tries and %d swaps: setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps, pins over the slew limit at SS %d -> %d" \
  $all_tries [dict size $swaps] $setup_before $setup_after $hold_before $hold_after $slew_before $slew_after]
close $log
puts [exec cat $reports/eco_vt.txt]

if {($hold_after < 0 && $hold_after < $hold_before) || ($setup_after < 0 && $setup_after < $setup_before)} {
  puts stderr "eco_vt: the swaps leave timing worse and below zero"
  exit 1
}

# The swaps on a fresh copy of the routed database
set copy [odb::dbDatabase_create]
odb::read_db $copy $::env(STAGE_IN)
set block [[$copy getChip] getBlock]
dict for {name master} $swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\[ \] \\]} $name]]
  }
  set new [$copy findMaster $master]
  if {$inst eq "NULL" || $new eq "NULL" || ![$inst swapMaster $new]} {
    puts stderr "eco_vt: cannot swap $name to $master"
    exit 1
  }
}
puts "eco_vt: [dict size $swaps] cells swapped"
odb::write_db $copy $::env(STAGE_OUT)
