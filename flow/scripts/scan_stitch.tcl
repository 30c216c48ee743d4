# Scan chains stitched by location, one clock domain at a time

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set upstream [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set upstream [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$upstream eq "NULL"} {
      return ""
    }
    return [clock_root $upstream]
  }
  return ""
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "no clock port found behind [$inst getName]"
  }
  dict lappend domains $root $inst
}

# SCAN_CHAINS lists each clock with the scan port bits of its chains, e.g. "clk {16 17 18 19} pclk {20}"
dict for {clock bits} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $clock]} {
    error "no scan flops on $clock"
  }
  set flops {}
  foreach inst [dict get $domains $clock] {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  dict unset domains $clock

  # Vertical stripes of equal flop count, one a chain, each walked in an even number of columns so that
  # the chain starts and ends at the south edge, where the scan pins are
  set flops [lsort -integer -index 0 $flops]
  set count [llength $bits]
  set per_chain [expr {int(ceil([llength $flops] / double($count)))}]
  set column_width [expr {10 * $dbu}]
  foreach bit $bits {
    set stripe [lrange $flops 0 [expr {$per_chain - 1}]]
    set flops [lrange $flops $per_chain end]
    set left [lindex $stripe 0 0]
    set right [lindex $stripe end 0]
    set columns [expr {max(2, 2 * int(round(($right - $left) / double(2 * $column_width))))}]
    set step [expr {max(1, ($right - $left + 1) / double($columns))}]
    set keyed {}
    foreach flop $stripe {
      lassign $flop x y inst
      set column [expr {min($columns - 1, int(($x - $left) / $step))}]
      set along [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $column $along $inst]
    }
    set chain {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend chain [lindex $item 2]
    }

    # A synchronizer's first stage never drives the scan output
    set last [llength $chain]
    while {[incr last -1] > 0 && [regexp {\.stage1\$} [[lindex $chain $last] getName]]} {}
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $previous
    }
    foreach inst $chain {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [output_net $inst QN]
    }

    # The RTL ties the scan output low; its tie cell is dropped once nothing else uses it
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
    }
    if {[llength [$previous getBTerms]]} {
      error "the last flop of chain $bit already drives a port"
    }
    $scan_out connect $previous
    puts "chain $bit on $clock: [llength $chain] flops, ends at [[lindex $chain end] getName]"
  }
  if {[llength $flops]} {
    error "[llength $flops] flops left out of the chains on $clock"
  }
}
if {[dict size $domains]} {
  error "scan flops on clocks without chains: [dict keys $domains]"
}

# Drop tie cells and buffers that now drive nothing
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
