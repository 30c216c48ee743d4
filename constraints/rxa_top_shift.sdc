# rxa_top, scan shift (times in ps)

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Scan shift holds the shift enable high. test_mode stays free: it is the test enable of every clock gate,
# and held at 1 it would stop the clock at each gate in the timer and leave the gated registers untimed.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rxa_electrical.sdc]

# Tester ports
# APB pins and the APB chain belong to pclk, every other port to clk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[20]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[20]}]
set core_inputs [get_ports {rst_n s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* s_axis_tvalid rpt_ready
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
                            scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_outputs [get_ports {s_axis_tready rpt_valid rpt_flow* rpt_offset* rpt_id*
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                             scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$apb -max 2000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
# test_mode enables the clock gates of both domains
set_input_delay {*}$core -max 2000 [get_ports test_mode]
set_input_delay {*}$core -min 0 [get_ports test_mode]
set_input_delay {*}$apb -max 2000 -add_delay [get_ports test_mode]
set_input_delay {*}$apb -min 0 -add_delay [get_ports test_mode]

# Chains never mix the clocks, so the functional crossings stay asynchronous in shift and keep a bound of
# one shift period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 10000
# Crossings from the core to APB, bounded alike
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 10000
# The clocks are asynchronous, so no hold relation exists between their edges
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists between their edges
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The reset pins are asynchronous. With test_mode at 1 the synchronizers' bypass takes them straight to
# every flop's synchronous reset, and the tester holds them still through a whole shift, so they are bounded
# by one shift period like the crossings
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] 10000
# Held still by the tester during shift, so no edge of theirs meets a clock edge to hold against
set_false_path -hold -from [get_ports {rst_n presetn}]
