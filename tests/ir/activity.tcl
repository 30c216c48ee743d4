# Activity of the sustained window on one level's registers and input ports, from the table of
# saif_table.py: apply_activity TABLE PREFIX WINDOW_NS. Returns {registers matched, registers}.
# Logic between registers gets its activity from OpenSTA's propagation.

proc apply_activity {table prefix window_ns} {
  set rates {}
  set handle [open $table]
  set length [string length $prefix]
  while {[gets $handle line] >= 0} {
    lassign $line name toggles duty
    if {$length == 0 && [string match u_engine* $name]} continue
    if {$length > 0} {
      if {[string range $name 0 [expr {$length - 1}]] ne $prefix} continue
      set name [string range $name $length end]
    }
    dict set rates $name [list [expr {$toggles / ($window_ns * 1e-9)}] $duty]
  }
  close $handle
  if {[dict size $rates] == 0} {
    error "no activity under '$prefix' in $table"
  }

  # Registers: Yosys names each flop after its register bit, with a suffix for the cell it mapped
  set block [ord::get_db_block]
  set registers 0
  set matched 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFFH|DFFL|DHLx|DLLx)} $master]} continue
    incr registers
    set name [string map {\\ ""} [regsub {\$_[A-Z0-9_]+_$} [$inst getName] ""]]
    if {![dict exists $rates $name]} continue
    lassign [dict get $rates $name] density duty
    foreach output {QN Q} {
      set pin [sta::find_pin "[$inst getName]/$output"]
      if {$pin ne "NULL" && $pin ne ""} {
        if {$output eq "QN"} {
          set duty [expr {1.0 - $duty}]
        }
        sta::set_power_pin_activity $pin $density $duty
        incr matched
        break
      }
    }
  }

  # Input ports, clocks aside
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $rates $name]} continue
    set port [lindex [get_ports $name] 0]
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    lassign [dict get $rates $name] density duty
    sta::set_power_input_port_activity $port $density $duty
  }
  return [list $matched $registers]
}
