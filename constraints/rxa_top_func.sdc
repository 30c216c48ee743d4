# rxa_top, function mode (times in ps)

# Core clock
set period 943
create_clock -name clk -period $period [get_ports clk]

# APB clock, asynchronous to the core clock
set apb_period 4000
create_clock -name pclk -period $apb_period [get_ports pclk]

set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Test inputs are tied off in function mode, so the scan muxes and clock gate test enables are static
set_case_analysis 0 [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] rxa_electrical.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Stream
set_input_delay {*}$core -max 425 [get_ports -filter "direction == input" s_axis_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" s_axis_*]
set_output_delay {*}$core -max 425 [get_ports -filter "direction == output" s_axis_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" s_axis_*]

# Reports
set_input_delay {*}$core -max 330 [get_ports -filter "direction == input" rpt_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" rpt_*]
set_output_delay {*}$core -max 330 [get_ports -filter "direction == output" rpt_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" rpt_*]

# APB
set_input_delay {*}$apb -max 2000 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb -max 2000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb -min 0 [get_ports -filter "direction == output" apb_*]

# Scan ports carry no traffic in function mode; they get half a period of their own clock
set core_scan {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
               scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
               scan_in[16] scan_in[17] scan_in[18] scan_in[19]}
set_input_delay {*}$core -max [expr {$period / 2}] [get_ports $core_scan]
set_input_delay {*}$core -min 0 [get_ports $core_scan]
set_output_delay {*}$core -max [expr {$period / 2}] [get_ports [string map {scan_in scan_out} $core_scan]]
set_output_delay {*}$core -min 0 [get_ports [string map {scan_in scan_out} $core_scan]]
set_input_delay {*}$apb -max [expr {$apb_period / 2}] [get_ports {scan_in[20]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$apb -max [expr {$apb_period / 2}] [get_ports {scan_out[20]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[20]}]

source [file join [file dirname [info script]] rxa_top_crossings.sdc]
