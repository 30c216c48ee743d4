# Gate on the globally placed engine: every endpoint constrained, every SDC name matched, macros legal and
# every supply pin connected. Prints each miss and exits 1 on any.

set misses 0
proc miss {text} {
  incr ::misses
  puts "MISS $text"
}

# Constraints: load.tcl reads the SDC, and a name that matches nothing shows as an STA warning
sta::redirect_string_begin
source $::env(FLOW_DIR)/scripts/load.tcl
set loading [sta::redirect_string_end]
puts $loading
foreach line [split $loading "\n"] {
  if {[regexp {STA-\d+.*(not found|no .* matched|matches nothing)} $line]} {
    miss "SDC: $line"
  }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup [string trim [sta::redirect_string_end]]
if {$setup ne ""} {
  miss "check_setup reports:\n$setup"
}

# check_setup does not list a port or register without a required time, so each kind of endpoint is asked
# for its unconstrained paths
set endpoints [list \
  outputs [list -to [all_outputs]] \
  inputs [list -from [all_inputs -no_clocks]] \
  registers [list -to [all_registers -data_pins]]]
foreach {kind selection} $endpoints {
  sta::redirect_string_begin
  report_checks -unconstrained -path_group unconstrained -format end -group_path_count 100000 \
    -endpoint_path_count 1 {*}$selection
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+).*\sINF\s} $line -> endpoint]} {
      miss "unconstrained $kind path at $endpoint"
    }
  }
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    miss "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      miss "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Supplies: every power and ground pin of every instance on a supply net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose > 10} {
  miss "[expr {$loose - 10}] more supply pins unconnected"
}

puts [format "%d macros, %d misses" [llength $macros] $misses]
if {$misses} {
  exit 1
}
