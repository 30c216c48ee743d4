# Flat timing of the top with the engine netlist in each of its instances, one corner and one mode

source $::env(FLOW_DIR)/liberty.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
read_cells $corner

read_verilog $::env(TOP_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
link_design rxa_top

# Parasitics of the top, then of each engine copy
read_spef $::env(TOP_SPEF)
set engines [get_cells -filter "ref_name == rxa_engine" *]
if {[llength $engines] != 4} {
  error "expected four rxa_engine instances, found [llength $engines]"
}
foreach engine $engines {
  read_spef -path [get_full_name $engine] $::env(ENGINE_SPEF)
}

# Every driver with a load has parasitics. Dummy clock loads and unused outputs drive nothing.
sta::redirect_file_begin $::env(REPORTS)/${mode}_${corner}_unannotated.txt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set missing {}
set handle [open $::env(REPORTS)/${mode}_${corner}_unannotated.txt]
while {[gets $handle line] >= 0} {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [sta::find_pin $name]
  if {$driver eq "NULL" || $driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} continue
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads > 0} {
    lappend missing $name
  }
}
close $handle
puts "UNANNOTATED [llength $missing] [lrange $missing 0 9]"

# The port budgets count from the registers' mean clock arrival through the built trees
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every gated register
# untimed in shift. test_mode is therefore left free there, so both of its values are timed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# Every register and port is constrained, and the engines are not timed as black boxes
sta::redirect_file_begin $::env(REPORTS)/${mode}_${corner}_check_setup.txt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "RESULT %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

# Paths between registers of one engine, which the top's own paths can hide
set inside {}
set launch {}
foreach pin [sta::all_registers -data_pins] {
  if {[string match u_engine* [get_full_name $pin]]} {
    lappend inside $pin
  }
}
foreach pin [sta::all_registers -clock_pins] {
  if {[string match u_engine* [get_full_name $pin]]} {
    lappend launch $pin
  }
}
puts "ENGINE_ENDPOINTS [llength $inside]"
foreach side {max min} {
  set path [lindex [find_timing_paths -path_delay $side -from $launch -to $inside -group_path_count 1] 0]
  if {$path ne ""} {
    puts [format "ENGINE_WORST %s %.1f %s" $side [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}

report_checks -path_delay max -digits 1 > $::env(REPORTS)/${mode}_${corner}_worst_setup.rpt
report_checks -path_delay min -digits 1 > $::env(REPORTS)/${mode}_${corner}_worst_hold.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/${mode}_${corner}_hold.rpt
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS)/${mode}_${corner}_ends.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS)/${mode}_${corner}_ends.rpt
