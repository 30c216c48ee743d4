# Crossings between clk and pclk, and the asynchronous resets

# Commands into the core: the handshake holds the data stable from before the request until the acknowledge
# falls, and the request passes a two-flop synchronizer, so the data only has to settle within a core period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 943
# Answers and the idle flag back to APB: held stable while the acknowledge is high and synchronized on pclk,
# so they are bounded like the commands
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 943
# The clocks are asynchronous, so no hold relation exists between their edges
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists between their edges
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The reset pins are asynchronous and only clear the reset synchronizers, whose release is two flops away
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] 943
# An asynchronous pin has no edge to hold against
set_false_path -hold -from [get_ports {rst_n presetn}]
