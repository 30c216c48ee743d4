# rxa_engine, function mode (times in ps)

# Core clock
set period 943
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test inputs are tied off in function mode, so the scan muxes and clock gate test enables are static
set_case_analysis 0 [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] rxa_electrical.sdc]

# Engine ports
# Every port is registered on both sides, and the top takes 60% of the period for its wire.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {round(0.6 * $period)}]
set data_inputs [get_ports -filter "direction == input" {rst_n cmd_* pld_* evt_credit rule_* scan_in*}]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
