# Timing ECO on the routed database by threshold flavour alone: a cell on a path that misses setup at SS
# takes the next faster flavour, and one on a path that misses hold at FF the next slower one, where the
# other check keeps its margin. The flavours share one layout, so no wire changes and the routed database
# stays as it is (the router's passes over the top take hours, and its ECO route stopped with DRT-1231).
#
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps) are the slacks aimed for. ECO_ROUNDS bounds the passes over
# the missing paths and ECO_TRIES the swaps tried in all, since each try times the whole design again (on
# the top's route-5, 285 kept swaps and the tries around them took about 47 minutes). A swap is kept only if its
# path's endpoint gains and neither the worst setup nor the worst hold slack over SS and FF falls below
# zero or below its value before; the stage fails if the swaps together leave either worse and below zero.

source $::env(FLOW_DIR)/scripts/load_corners.tcl
source $::env(FLOW_DIR)/scripts/report_stage.tcl
set reports $::env(REPORTS)
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5.0}]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 20}]
set max_tries [expr {[info exists ::env(ECO_TRIES)] ? $::env(ECO_TRIES) : 400}]
set tries 0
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
proc try_swap {cell step endpoint scene} {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set new [next_flavour $master $step]
  if {$new eq "" || [dict exists $::rejected "$name $new"] || $::tries >= $::max_tries} { return 0 }
  incr ::tries
  set check [expr {$step > 0 ? "max" : "min"}]
  set setup0 [setup_wns]
  set hold0 [hold_wns]
  set aim0 [path_slack -to $endpoint $check $scene]
  replace_cell $cell $new
  set setup1 [setup_wns]
  set hold1 [hold_wns]
  set aim1 [path_slack -to $endpoint $check $scene]
  set keep [expr {$aim1 > $aim0 + 0.05 && $setup1 >= min(0.0, $setup0) && $hold1 >= min(0.0, $hold0)}]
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

set setup_after [setup_wns]
set hold_after [hold_wns]
puts $log [format "after %d tries and %d swaps: setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps" \
  $tries [dict size $swaps] $setup_before $setup_after $hold_before $hold_after]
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
