# Clock tree and the repair after it

source $::env(FLOW_DIR)/scripts/load_corners.tcl
source $::env(FLOW_DIR)/scripts/report_stage.tcl
set block [ord::get_db_block]

# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the registers.
# Their clock pins therefore leave the net for the build and join the register tree afterwards.
set ram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set iterm [$inst findITerm clk]
  lappend ram_clocks [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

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
# buffer of its ungated clock. Its clock then arrives with the registers' clocks. Sharing a leaf would hang
# up to four macros and 70 um of wire on one buffer, which was seen to clock them 200 ps late.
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

set_placement_padding -global -left 1 -right 1
detailed_placement

# The SDC is read again with the tree in place, so the port delays count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/scripts/scan_reorder.tcl
estimate_parasitics -placement
report_stage cts_before_repair

# Setup at SS, then hold at both corners. The margin covers the few picoseconds that hold inside the
# engine loses in flat timing.
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6 -setup_margin 0 -max_buffer_percent 30
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts
write_db $::env(STAGE_OUT)
