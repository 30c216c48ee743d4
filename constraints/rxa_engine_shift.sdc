# rxa_engine, scan shift (times in ps)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift holds the shift enable high. test_mode stays free: it is the test enable of every clock gate,
# and held at 1 it would stop the clock at each gate in the timer and leave the gated registers untimed.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rxa_electrical.sdc]

# Tester ports
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk]
set data_inputs [get_ports -filter "direction == input" {rst_n cmd_* pld_* evt_credit rule_* scan_in* test_mode}]
set_input_delay {*}$tester -max 2000 $data_inputs
set_input_delay {*}$tester -min 0 $data_inputs
set_output_delay {*}$tester -max 2000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
