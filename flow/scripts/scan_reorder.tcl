# Scan chains put in clock order once the tree is built
#
# Stitched by location alone, a chain steps between branches of the tree whose clocks arrive up to 160 ps
# apart, and shift-mode hold then needs a delay on most links (5,872 of 7,916 scan inputs of the engine
# took hold buffers). Each chain keeps its flops, its scan ports and its port buffers, but its flops are
# taken leaf net by leaf net, the leaf groups in falling order of their clock arrival at the fast corner
# in bands of SCAN_BAND_PS, and in location order inside a band. Needs a loaded design with propagated
# clocks and parasitics.

set block [ord::get_db_block]
set band [expr {[info exists ::env(SCAN_BAND_PS)] ? $::env(SCAN_BAND_PS) : 5.0}]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Scan inputs that a net reaches, also through the buffers that placement put on a flop's fanout
proc scan_flop_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [$iterm getInst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[scan_flop_loads [$output getNet]]
      }
    }
  }
  return $loads
}

proc reaches {net target} {
  foreach iterm [$net getITerms] {
    if {$iterm eq $target} {
      return 1
    }
    if {[$iterm isOutputSignal]} continue
    if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL" && [reaches [$output getNet] $target]} {
        return 1
      }
    }
  }
  return 0
}

proc port_buffer {bterm pin} {
  set net [$bterm getNet]
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "[$bterm getName] should reach one port buffer, found [llength $found]"
  }
  return [lindex $found 0]
}

proc path_length {items start} {
  lassign $start x0 y0
  set length 0
  foreach item $items {
    lassign $item flop arrival x y
    set length [expr {$length + abs($x - $x0) + abs($y - $y0)}]
    set x0 $x
    set y0 $y
  }
  return $length
}

# SCAN_CHAINS lists each clock with the scan port bits of its chains, e.g. "clk {16 17 18 19} pclk {20}"
set bits {}
dict for {clock clock_bits} $::env(SCAN_CHAINS) {
  lappend bits {*}$clock_bits
}
foreach bit $bits {
  set in_buffer [port_buffer [$block findBTerm "scan_in\[$bit\]"] A]
  set out_buffer [port_buffer [$block findBTerm "scan_out\[$bit\]"] Y]
  set head [[$in_buffer findITerm Y] getNet]
  set tail_pin [$out_buffer findITerm A]

  # The chain as it stands
  set chain {}
  set net $head
  while 1 {
    set loads [scan_flop_loads $net]
    if {[llength $loads] == 0} {
      if {![reaches $net $tail_pin]} {
        error "chain $bit breaks at net [$net getName]"
      }
      break
    }
    if {[llength $loads] > 1} {
      error "chain $bit forks at net [$net getName]"
    }
    set flop [lindex $loads 0]
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $chain] > 100000} {
      error "chain $bit loops"
    }
  }

  # Clock arrival at the fast corner, leaf clock net and location of each flop
  set items {}
  set leaves {}
  foreach flop $chain {
    set arrival [get_property [get_pins "[$flop getName]/CLK"] arrival_min_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      error "no clock arrival at [$flop getName]/CLK"
    }
    lassign [[$flop findITerm CLK] getAvgXY] found x y
    set leaf [[[$flop findITerm CLK] getNet] getName]
    lappend items [list $flop $arrival $x $y]
    dict lappend leaves $leaf [list $flop $arrival $x $y]
  }

  lassign [[$in_buffer findITerm Y] getAvgXY] found start_x start_y
  set before [path_length $items [list $start_x $start_y]]

  # Flops of one leaf net share their clock path up to the leaf, so a link between them keeps its hold
  # margin. Leaf groups go in bands by their latest arrival, in falling order.
  set bands {}
  dict for {leaf members} $leaves {
    set latest [tcl::mathfunc::max {*}[lmap item $members {lindex $item 1}]]
    dict lappend bands [expr {int(floor($latest / $band))}] $members
  }

  # Inside a band, the group with the nearest flop next, and inside a group, the nearest flop next
  set order {}
  set x0 $start_x
  set y0 $start_y
  foreach key [lsort -integer -decreasing [dict keys $bands]] {
    set groups [dict get $bands $key]
    while {[llength $groups]} {
      set best_group 0
      set best_distance ""
      set index 0
      foreach group $groups {
        foreach item $group {
          set distance [expr {abs([lindex $item 2] - $x0) + abs([lindex $item 3] - $y0)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best_group $index
            set best_distance $distance
          }
        }
        incr index
      }
      set left [lindex $groups $best_group]
      set groups [lreplace $groups $best_group $best_group]
      while {[llength $left]} {
        set best 0
        set best_distance ""
        set index 0
        foreach item $left {
          set distance [expr {abs([lindex $item 2] - $x0) + abs([lindex $item 3] - $y0)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        set item [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $item
        set x0 [lindex $item 2]
        set y0 [lindex $item 3]
      }
    }
  }

  # A synchronizer's first stage never drives the scan output
  set last [llength $order]
  while {[incr last -1] > 0 && [regexp {\.stage1\$} [[lindex $order $last 0] getName]]} {}
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # Stitch again
  foreach item $order {
    [[lindex $item 0] findITerm SI] disconnect
  }
  $tail_pin disconnect
  set previous $head
  foreach item $order {
    set flop [lindex $item 0]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail_pin connect $previous

  # Buffers that fed only old links
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      if {[string match *clk* [$inst getName]]} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }

  set after [path_length $order [list $start_x $start_y]]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "scan reorder chain %d: %d flops on %d leaf nets in %d bands of %.0f ps, link length %.0f um before, %.0f um after" \
    $bit [llength $order] [dict size $leaves] [dict size $bands] $band [expr {$before / double($dbu)}] [expr {$after / double($dbu)}]]
}
