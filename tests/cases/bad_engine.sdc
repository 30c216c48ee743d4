# Deliberate test input: the engine's function constraints plus a delay on a port that does not exist
source constraints/rxa_engine_func.sdc
set_input_delay -clock clk 100 [get_ports no_such_port]
# and one output left without its budget
unset_output_delay -clock clk [get_ports stat_idle]
