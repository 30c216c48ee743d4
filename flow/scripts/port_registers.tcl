# Port registers and their distance from the mean clock arrival, for the top's routing ECO
# (flow/scripts/eco.tcl). Function mode: the caller holds the test inputs.

# Registers on port paths: those that an input other than a clock reaches, and those that reach an output
proc port_registers {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set regs {}
  foreach reg [all_registers -cells] {
    dict set regs [get_full_name $reg] 0
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports [get_full_name $port]] < 0} {
      lappend inputs $port
    }
  }
  set found {}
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

proc port_clock_pin {reg} {
  return [lindex [get_pins -of_objects [get_cells $reg] -filter "direction==input && is_clock"] 0]
}

# Mean arrival at the clock pins of every register of a clock (the latest over the loaded corners, which is
# SS's), and each port register's distance from its own clock's mean, in ps
proc pin_clock {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} { return "" }
  return [get_full_name [lindex $clocks 0]]
}
proc port_skew {port_regs} {
  set sums {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set clock [pin_clock $pin]
    if {$clock eq ""} continue
    dict lappend sums $clock $arrival
  }
  set means {}
  dict for {clock arrivals} $sums {
    dict set means $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  set result {}
  foreach reg $port_regs {
    set pin [port_clock_pin $reg]
    if {$pin eq ""} continue
    set clock [pin_clock $pin]
    if {$clock eq ""} continue
    set mean [dict get $means $clock]
    lappend result $reg $clock $mean [expr {[get_property $pin arrival_max_rise] - $mean}]
  }
  return $result
}
