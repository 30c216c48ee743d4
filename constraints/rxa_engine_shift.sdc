# rxa_engine, scan shift (times in ps)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift holds test mode and the shift enable high for the whole test
set_case_analysis 1 [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] rxa_electrical.sdc]

# Tester ports
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk]
set data_inputs [get_ports -filter "direction == input" {rst_n cmd_* pld_* evt_credit rule_* scan_in*}]
set_input_delay {*}$tester -max 2000 $data_inputs
set_input_delay {*}$tester -min 0 $data_inputs
set_output_delay {*}$tester -max 2000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
