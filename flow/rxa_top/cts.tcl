# Top clock tree and the repair after it

source $::env(FLOW_DIR)/scripts/load_corners.tcl
source $::env(FLOW_DIR)/scripts/report_stage.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder would put the SRAMs and the engines on a macro tree of their own, padded with delay
# chains. Their clock pins therefore leave the net for the build: the SRAMs join the register tree
# afterwards, and each engine gets a buffer chain of its own.
set ram_clocks {}
set engine_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set iterm [$inst findITerm clk]
  if {[string match fakeram* [$master getName]]} {
    lappend ram_clocks [list $iterm [[$iterm getNet] getName]]
  } else {
    lappend engine_clocks [list $iterm [[$iterm getNet] getName]]
  }
  $iterm disconnect
}

# A clock gate whose registers spread far is cloned, one copy for each group of its registers, each copy
# at the middle of its group. Six gates had registers over 100 to 380 um (half perimeter) in place-3: the
# dispatch's command gates of the north engines, the payload gates of the west and east banks and the rule
# command gates. Behind the worst, u_dispatch.g_cmd[0], the gated clock crossed from the band to the
# channel between the engine rows and back, and arrived 317 ps after the tree's mean at FF (route-4).
# Each copy has the same clock, enable and test enable as the gate, so the function does not change.
# Groups come from k-means on the registers' places, with the smallest k (up to 8) that leaves no group
# wider or taller than CLONE_SPAN um. The first centre is the register farthest from the middle, and each
# next one the register farthest from the centres so far, so the groups repeat from run to run.
proc group_span {group} {
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

proc kmeans {sinks k} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set centres [list [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]]
  for {set i 0} {$i < $k} {incr i} {
    set far ""
    foreach sink $sinks {
      lassign $sink iterm x y
      set near [tcl::mathfunc::min {*}[lmap c $centres {expr {abs($x - [lindex $c 0]) + abs($y - [lindex $c 1])}}]]
      if {$far eq "" || $near > $far_distance} {
        set far [list $x $y]
        set far_distance $near
      }
    }
    if {$i == 0} {
      set centres [list $far]
    } else {
      lappend centres $far
    }
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $k {}]
    foreach sink $sinks {
      lassign $sink iterm x y
      set best 0
      set best_distance ""
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $sink]]
    }
    set moved {}
    foreach group $groups centre $centres {
      if {![llength $group]} {
        lappend moved $centre
        continue
      }
      set gx [lmap sink $group {lindex $sink 1}]
      set gy [lmap sink $group {lindex $sink 2}]
      lappend moved [list [expr {[tcl::mathop::+ {*}$gx] / double([llength $gx])}] \
        [expr {[tcl::mathop::+ {*}$gy] / double([llength $gy])}]]
    }
    if {$moved eq $centres} break
    set centres $moved
  }
  return [lsearch -all -inline -not -exact $groups {}]
}

proc split_sinks {sinks span} {
  for {set k 1} {$k <= 8} {incr k} {
    set groups [kmeans $sinks $k]
    if {[tcl::mathfunc::max {*}[lmap group $groups {group_span $group}]] <= $span} {
      return $groups
    }
  }
  return $groups
}

proc clone_gates {span_um} {
  global block dbu
  set span [expr {$span_um * $dbu}]
  set clones 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 2} continue
    set groups [split_sinks $sinks $span]
    if {[llength $groups] < 2} continue
    # The gate keeps its largest group, and each other group gets a copy
    set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
    set index 0
    foreach group $groups {
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block $master [$inst getName]_clone$index]
        set net [odb::dbNet_create $block [$gclk getName]_clone$index]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$gate findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      puts [format "%s: %d registers about (%.1f, %.1f) um" [$gate getName] [llength $group] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr index
    }
  }
  puts "clock gates cloned: $clones copies"
  global_connect
  detailed_placement
}
clone_gates $::env(CLONE_SPAN)

repair_clock_inverters

# The builder puts the 443 clock gates on a tree of their own and balances it against the register tree by
# the two means alone. With its default clusters (up to 4 gates over up to 332 um) it padded both with 74
# delay buffers, and a register and the gate that captures it ended up to 142 ps apart after global route
# (cts-15, grt-14: SS -33.8 ps). With clusters of up to 20 gates within 50 um, the global route read SS
# -7.1 ps (trial grt-15t).
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -macro_clustering_size 20 -macro_clustering_max_diameter 50 \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set_propagated_clock [all_clocks]

# A clock gate that the tree builder hung on a leaf far away moves to the nearest leaf of the same tree,
# when that one stands within GATE_SPAN um or at most half as far; the repair buffers that led to it and
# now drive nothing go. On the trial top of the provisional engine views, the copy
# g_rule[1].u_command_gate.u_icg_clone1 in the column channel hung from clkbuf_leaf_4_clk, 218.7 um west,
# through five wire buffers; its global route read 287 ps of wire delay at FF, and the register behind it
# missed hold by 171.7 ps. The nearest leaf stood 53.8 um away.
proc rehang_gates {span_um} {
  global block dbu
  set span [expr {$span_um * $dbu}]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_clk$} [$inst getName]]} {
      lappend leaves $inst
    }
  }
  proc distance {a b} {
    lassign [$a getLocation] x0 y0
    lassign [$b getLocation] x1 y1
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
  }
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set chain {}
    set driver ""
    while {$net ne "NULL"} {
      set output [$net getFirstOutput]
      if {$output eq "NULL"} break
      set driver [$output getInst]
      if {![regexp {^(wire|max_length)[0-9]+$} [$driver getName]]} break
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "" || ![regexp {^clkbuf_leaf_[0-9]+_clk$} [$driver getName]]} continue
    set now [distance $gate $driver]
    if {$now <= $span} continue
    set best ""
    foreach leaf $leaves {
      set d [distance $gate $leaf]
      if {$best eq "" || $d < $best_d} {
        set best $leaf
        set best_d $d
      }
    }
    if {$best_d > $span && $best_d > $now / 2} continue
    $clock_pin disconnect
    $clock_pin connect [[$best findITerm Y] getNet]
    set removed 0
    foreach buffer $chain {
      set out [[$buffer findITerm Y] getNet]
      if {[llength [$out getITerms]] > 1} break
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      incr removed
    }
    puts [format "rehang: %s from %s (%.1f um, %d repair buffers) to %s (%.1f um), %d buffers removed" \
      [$gate getName] [$driver getName] [expr {$now / double($dbu)}] [llength $chain] [$best getName] \
      [expr {$best_d / double($dbu)}] $removed]
    incr moved
  }
  puts "rehang: $moved clock gates moved"
}
if {[info exists ::env(GATE_SPAN)] && $::env(GATE_SPAN) ne ""} {
  rehang_gates $::env(GATE_SPAN)
}

# Clock nets longer than 50 um get buffers along their way. The tree builder left clock gates 40 to 149 um
# from the buffer that drives them, and the global route took some of those nets round the crowded channel
# between the engine columns: a copied gate's clock pin, 146 um from its driver over 503 um of guides, read
# 741 ps of slew at SS after global route, where the clock slew limit is 60 ps at TT. With this repair, 41
# nets got 65 buffers, and the worst clock pin at global route read 70.0 ps at SS (trial grt-6t).
repair_clock_nets -max_wire_length 50
estimate_parasitics -placement

# The net that a clock net hangs from through tree buffers alone
proc tree_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Late clock arrival at SS, in ps
proc arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# Register clock pins below a net, through tree buffers
proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[regexp {^(SDFH|DFF)} $master]} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set clock_port_net [[$block findBTerm clk] getNet]

# Registers clocked straight from the tree, and those behind the clock gates
set free_registers [registers_below $clock_port_net]
set gated_registers {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_registers {*}[registers_below [[$inst findITerm GCLK] getNet]]
  }
}

# Leaf buffers of the tree: they drive registers and hang from the clock port through buffers alone
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "" || !$registers || ![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [[$driver findITerm Y] getAvgXY] found x y
  lappend leaves [list $driver $x $y [tree_root $net]]
}

# Each SRAM gets a buffer of its own beside its clock pin, driven from the net that feeds the nearest leaf
# buffer of its ungated clock. Its clock then arrives with the registers' clocks.
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach ram_clock $ram_clocks {
  lassign $ram_clock iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y leaf_root
    if {$leaf_root ne $root} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $root for [[$iterm getInst] getName]"
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_ram_$index]
  set net [odb::dbNet_create $block clknet_ram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s/clk from %s, beside %s" [[$iterm getInst] getName] [$parent getName] [$best getName]]
  incr index
}
estimate_parasitics -placement

# Engine insertion delay at SS: the mean of the view's shortest and longest rising clock tree paths
proc engine_insertion {} {
  foreach lib $::env(MACRO_LIBS) {
    if {![string match *rxa_engine* [file tail $lib]]} continue
    set text [read [open $lib]]
    if {![regexp {pin\("?clk"?\)\s*\{(.*?)\n    \}} $text -> clock_pin]} {
      error "no clk pin in $lib"
    }
    set paths {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
      if {![regexp $pattern $clock_pin -> value]} {
        error "no $type on clk in $lib"
      }
      lappend paths $value
    }
    return [mean $paths]
  }
  error "no engine view among $::env(MACRO_LIBS)"
}

# Each engine's clock comes through a chain of its own from one buffer at the clock port, so that its
# internal registers are clocked with the top's. The chain runs down the west edge strip and along the
# channel under the engine's clock pin, with a buffer every 100 um, and is then lengthened at its start
# until the pin is clocked early by the engine's insertion delay.
set chain_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
proc chain_buffer {name x y input} {
  global block chain_master
  set buffer [odb::dbInst_create $block $chain_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

set core [$block getCoreArea]
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set strip_x [expr {[$core xMin] + 5 * $dbu}]
set engine_root [chain_buffer clkbuf_engine_root $strip_x $port_y $clock_port_net]

set step [expr {100 * $dbu}]
proc engine_chain {name iterm padding} {
  global engine_root step strip_x port_y dbu
  lassign [$iterm getAvgXY] found pin_x pin_y
  set channel_y [expr {$pin_y - 5 * $dbu}]
  set points {}
  for {set i 0} {$i < $padding} {incr i} {
    lappend points [list $strip_x $port_y]
  }
  set vertical [expr {abs($channel_y - $port_y)}]
  set length [expr {$vertical + abs($pin_x - $strip_x)}]
  set count [expr {max(1, int(ceil($length / double($step))))}]
  for {set i 1} {$i <= $count} {incr i} {
    set distance [expr {$i * $length / double($count)}]
    if {$distance <= $vertical} {
      lappend points [list $strip_x [expr {$port_y + ($channel_y > $port_y ? 1 : -1) * $distance}]]
    } else {
      lappend points [list [expr {$strip_x + ($distance - $vertical)}] $channel_y]
    }
  }
  set net $engine_root
  set index 0
  foreach point $points {
    set net [chain_buffer clkbuf_${name}_$index {*}$point $net]
    incr index
  }
  $iterm connect $net
}

proc remove_chain {name iterm} {
  global block
  $iterm disconnect
  set index 0
  while {[set buffer [$block findInst clkbuf_${name}_$index]] ne "NULL"} {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr index
  }
}

proc engine_arrivals {} {
  global engine_clocks
  set found {}
  foreach engine_clock $engine_clocks {
    set inst [[lindex $engine_clock 0] getInst]
    dict set found [$inst getName] [arrival $inst clk]
  }
  return $found
}

set all_registers [concat $free_registers $gated_registers]
proc engine_target {} {
  global all_registers insertion
  set latency [mean [lmap inst $all_registers {arrival $inst CLK}]]
  puts [format "registers at %.1f ps, engine clock pins due at %.1f ps" $latency [expr {$latency - $insertion}]]
  return [expr {$latency - $insertion}]
}

set padding {}
foreach engine_clock $engine_clocks {
  set iterm [lindex $engine_clock 0]
  set name [[$iterm getInst] getName]
  engine_chain $name $iterm 0
  dict set padding $name 0
}
set insertion [engine_insertion]
puts [format "engine insertion %.1f ps" $insertion]

# The far engines lie 330 to 370 um of chain from the clock port, at about 55 ps a 100 um step. Where that
# is later than the target, the rest of the tree is delayed behind the port instead. The first buffer of
# that delay is always placed, so that the port drives two buffers beside it in every case.
set tree_loads {}
foreach iterm [$clock_port_net getITerms] {
  if {[$iterm getInst] ne [$block findInst clkbuf_engine_root]} {
    lappend tree_loads $iterm
  }
}
set tree_net [chain_buffer clkbuf_core_delay_0 $strip_x $port_y $clock_port_net]
foreach iterm $tree_loads {
  $iterm disconnect
  $iterm connect $tree_net
}
estimate_parasitics -placement
set target [engine_target]

# A BUFx12 beside the next one adds about 25 ps at SS
set stage_delay 25.0
set late [expr {[tcl::mathfunc::max {*}[dict values [engine_arrivals]]] - $target}]
if {$late > 0} {
  set first_input [[$block findInst clkbuf_core_delay_0] findITerm A]
  set net $clock_port_net
  set count [expr {int(ceil($late / $stage_delay))}]
  for {set i 1} {$i <= $count} {incr i} {
    set net [chain_buffer clkbuf_core_delay_$i $strip_x $port_y $net]
  }
  $first_input disconnect
  $first_input connect $net
  puts "tree delayed by $count more buffers behind the clock port"
}
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
set target [engine_target]

# Padding at the start of each chain, measured on the legal placement and corrected twice
for {set pass 0} {$pass < 2} {incr pass} {
  dict for {name arrival} [engine_arrivals] {
    set iterm [[$block findInst $name] findITerm clk]
    set count [expr {max(0, [dict get $padding $name] + int(round(($target - $arrival) / $stage_delay)))}]
    if {$count == [dict get $padding $name]} continue
    remove_chain $name $iterm
    engine_chain $name $iterm $count
    dict set padding $name $count
  }
  detailed_placement
  estimate_parasitics -placement
}
dict for {name arrival} [engine_arrivals] {
  puts [format "%s/clk at %.1f ps with %d padding buffers" $name $arrival [dict get $padding $name]]
}

# The SDC is read again with the tree in place, so the port delays count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(FLOW_DIR)/scripts/scan_reorder.tcl
estimate_parasitics -placement
report_stage cts_before_repair

# The engine views carry no slew limit on their inputs, so the repair left nets of up to 1,572 ps into
# them (probe-epins). Each input drives a kit buffer inside the engine, whose limit is 320 ps, so the
# design gets that limit here, where the repair estimates every net from its placement.
set_max_transition 320 [current_design]

# Setup at SS, then hold at both corners. The margin covers the few picoseconds that hold inside the
# engine loses in flat timing.
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6 -setup_margin 0 -max_buffer_percent 30
estimate_parasitics -placement

# Sign-off holds every register on a port path within 5% of the period of its clock's mean arrival
# (47.15 ps). On the repaired tree of the build on the engine views read back through a SPEF, four port
# registers arrived 65 to 85 ps after the mean at SS, each behind a leaf buffer at the end of a chain of
# the repair's wire buffers or two tree levels below a clock gate copy, and one arrived 55 ps before it, on
# a net high in the tree (probe on that tree stage, runs/index.rst). So after the repair, a register more
# than 30 ps late moves up its tree, and one more than 30 ps early gets a buffer ahead of its clock pin. The global route stage repairs setup and hold
# again. Function mode: the test inputs are held while the registers are found.
source $::env(FLOW_DIR)/scripts/port_registers.tcl
set_case_analysis 0 [get_ports {test_mode scan_en}]
set port_regs [port_registers]
set skew_buffer [lindex [get_lib_cells BUFx4_ASAP7_75t_L] 0]
set skew_count 0
# A late register, or the clock gate above it, moves up its tree by as many buffers as its lateness less
# 10 ps needs, never onto a gate's own output: in top-6, g_rule[1].index_q[6] moved onto its gate copy's
# output read +30.1 ps here and +55.4 ps at sign-off. One buffer a round was too little behind a gate copy
# that a chain of wire buffers feeds: in trial cts-9d, g_rule[1].index_q[7] went from +121.2 to +80.7 ps
# in three rounds, and walking up by the lateness took it to +40.9 ps (cts-9e), so there are five rounds.
# Where WALK_SPAN (um) is set, a register is never moved onto a net whose driver stands farther than that
# (Manhattan) from it: route-9 had g_engine[1].event_word[13] moved onto a level-5 net whose driver stood
# 172 um away, and its clock pin then read 96.4 ps of slew at sign-off (top-7), against 60 ps allowed.
# Unset, there is no such bound, as in the build that top-7 signed off.
proc walk_up {net now needed sink} {
  set found ""
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set span [expr {[info exists ::env(WALK_SPAN)] ? $::env(WALK_SPAN) : 1e9}]
  set sx [[$sink getBBox] xMin]
  set sy [[$sink getBBox] yMin]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set upper [[[$driver getInst] findITerm A] getNet]
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver eq "NULL" || ![string match BUF* [[[$upper_driver getInst] getMaster] getName]]} break
    set box [[$upper_driver getInst] getBBox]
    set distance [expr {(abs([$box xMin] - $sx) + abs([$box yMin] - $sy)) / double($dbu)}]
    if {$distance > $span} {
      puts [format "walk_up: [$sink getName] not moved onto [$upper getName], whose driver stands %.1f um away" $distance]
      break
    }
    set found $upper
    if {$now - [arrival [$driver getInst] A] >= $needed} break
    set net $upper
  }
  return $found
}

# The buffers go in first in each round: insert_buffer after a move by odb stopped with EST-0104.
foreach round {1 2 3 4 5} {
  set early {}
  set late {}
  foreach {reg clock mean skew} [port_skew $port_regs] {
    if {abs($skew) <= 30} continue
    set pin [port_clock_pin $reg]
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set line [format "port skew round %d: %s at %+.1f ps from the mean of %s, %.1f ps:" $round $reg $skew $clock $mean]
    if {$skew > 0} {
      lappend late $iterm $skew $line
    } else {
      lappend early $pin $line
    }
  }
  foreach {pin line} $early {
    set iterm [sta::sta_to_db_pin $pin]
    set location [[$iterm getInst] getLocation]
    insert_buffer -buffer_cell $skew_buffer -net [get_nets [[$iterm getNet] getName]] -load_pins $pin \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
      -buffer_name port_skew_buf_$skew_count -net_name port_skew_net_$skew_count
    [$iterm getNet] setSigType CLOCK
    puts "$line port_skew_buf_$skew_count put ahead of its clock pin"
    incr skew_count
  }
  set moved_gates {}
  foreach {iterm skew line} $late {
    set net [$iterm getNet]
    set needed [expr {$skew - 10}]
    set upper [walk_up $net [arrival [$iterm getInst] CLK] $needed [$iterm getInst]]
    if {$upper ne ""} {
      $iterm disconnect
      $iterm connect $upper
      puts "$line moved from [$net getName] to [$upper getName]"
      continue
    }
    # Up to the clock gate above it, through tree buffers alone
    set gate ""
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set master [[[$driver getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        set gate [$driver getInst]
        break
      }
      if {![string match BUF* $master]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$gate eq ""} {
      puts "$line no tree buffer or clock gate above it, left"
      continue
    }
    if {[dict exists $moved_gates [$gate getName]]} continue
    dict set moved_gates [$gate getName] 1
    set gate_clock [$gate findITerm CLK]
    set gate_net [$gate_clock getNet]
    set upper [walk_up $gate_net [arrival $gate CLK] $needed $gate]
    if {$upper eq ""} {
      puts "$line its clock gate [$gate getName] has no tree buffer above it, left"
      continue
    }
    $gate_clock disconnect
    $gate_clock connect $upper
    puts "$line its clock gate [$gate getName] moved from [$gate_net getName] to [$upper getName]"
  }
  if {[llength $early] + [llength $late] == 0} break
  detailed_placement
  estimate_parasitics -placement
}
unset_case_analysis [get_ports {test_mode scan_en}]

detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts
write_db $::env(STAGE_OUT)
