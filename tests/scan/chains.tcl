# Netlist of a placed database and a map of its scan chains from the connectivity

read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Tap, filler and decap cells have no logic and only slow the simulator down
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(NETLIST)

# Chains of a hardened block, from its own map: chain, flops, inversions
set block_chains {}
if {$::env(BLOCK_MAP) ne ""} {
  set map [open $::env(BLOCK_MAP)]
  while {[gets $map line] >= 0} {
    if {[regexp {^chain (\d+) flops (\d+) inversions (\d+) ok$} $line -> chain flops inversions]} {
      dict set block_chains $chain [list $flops $inversions]
    }
  }
  close $map
}

# Chain elements that a net reaches through buffers and inverters: flop SI pins, block scan inputs and
# scan output ports, each with the inversions on the way
proc scan_loads {net inversions} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
      lappend loads [list flop $iterm $inversions]
    } elseif {[$master isBlock] && [string match scan_in* $pin]} {
      lappend loads [list block $iterm $inversions]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
      set inverting [regexp {^(INV|CKINV)} [$master getName]]
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet] [expr {$inversions + $inverting}]]
        }
      }
    }
  }
  return $loads
}

set map [open $::env(MAP) w]
set on_chains 0
foreach bit $::env(CHAINS) {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set flops 0
  set inversions 0
  set status ok
  while {1} {
    if {$net eq "NULL"} {
      set status "open after $flops flops"
      break
    }
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      set status "net [$net getName] reaches [llength $loads] chain elements after $flops flops"
      break
    }
    lassign [lindex $loads 0] kind object path_inversions
    incr inversions $path_inversions

    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$bit\]"} {
        set status "ends on [$object getName]"
      }
      break
    }

    set inst [$object getInst]
    if {$kind eq "flop"} {
      incr flops
      incr inversions
      incr on_chains
      set net [[$inst findITerm QN] getNet]
      continue
    }

    # Through a hardened block, on its chain of the same index
    regexp {\[(\d+)\]} [[$object getMTerm] getName] -> chain
    if {![dict exists $block_chains $chain]} {
      set status "no map of chain $chain in [$inst getName]"
      break
    }
    lassign [dict get $block_chains $chain] block_flops block_inversions
    incr flops $block_flops
    incr inversions $block_inversions
    set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
  }
  puts $map "chain $bit flops $flops inversions $inversions $status"
}

# Scan flops of this level that no chain reaches
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts $map "scan flops $scan_flops on chains $on_chains"
close $map
