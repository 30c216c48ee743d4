# Power of one level over the sustained window, and its static drop on both rails

source $::env(CHECKS_DIR)/flat/liberty.tcl
source $::env(CHECKS_DIR)/ir/activity.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set_thread_count $::env(THREADS)
set out $::env(OUT)
set supply $::env(SUPPLY)

read_cells $::env(POWER_CORNER)
read_db $::env(STAGE_IN)
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the grid analysis. These are the extraction
# rules' figures, in the units of the platform's own set_layer_rc lines (kohm per um).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register activity of the window
lassign [apply_activity $::env(TABLE) $::env(PREFIX) $::env(WINDOW_NS)] matched registers
puts "REGISTERS $matched of $registers annotated"

# Cells from Liberty and the window's activity. The SRAMs count at the requirements' figures in place of
# their Liberty's placeholder, and each engine at the power of its own analysis.
set power [sta::design_power [sta::cmd_scene]]
set cell_power [expr {[lindex $power 3] - [lindex $power 19]}]
set macro_watts {fakeram_256x64 2.5e-3 fakeram7_256x32 1.5e-3}
set engine_watts $::env(ENGINE_POWER)
set macro_power 0.0
set engine_power 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {[dict exists $macro_watts $master]} {
    set watts [dict get $macro_watts $master]
    set macro_power [expr {$macro_power + $watts}]
  } elseif {[dict exists $engine_watts [$inst getName]]} {
    set watts [dict get $engine_watts [$inst getName]]
    set engine_power [expr {$engine_power + $watts}]
  } else {
    error "no power for block [$inst getName] ($master)"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
puts [format "POWER cells %.6f macros %.6f engines %.6f total %.6f W" $cell_power $macro_power $engine_power \
  [expr {$cell_power + $macro_power + $engine_power}]]
report_power > $out/power.rpt

# Both rails from the given sources. The drop of a VSS node is its rise above ground.
foreach net {VDD VSS} voltage [list $supply 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -vsrc $::env(SOURCES)_$net.vsrc -voltage_file $out/$net.csv \
    -error_file $out/${net}_errors.txt

  set worst -1.0
  set worst_inst ""
  set handle [open $out/$net.csv]
  gets $handle
  set rows 0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    incr rows
    if {[string match u_engine* $inst] && [dict exists $engine_watts $inst]} {
      puts [format "ENGINE %s %s %.6f" $inst $net $drop]
      continue
    }
    if {$drop > $worst} {
      set worst $drop
      set worst_inst $inst
    }
  }
  close $handle
  if {$rows == 0} {
    error "no instance voltages for $net"
  }
  puts [format "DROP %s %.6f V at %s over %d pins" $net $worst $worst_inst $rows]
}
