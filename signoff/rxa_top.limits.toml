# Niaouli-RXA top level: the specification's targets
kind = "block"
kit = "asap7"
cells = 28000                  # twice the top's own estimate of 14,000 cells

[limits]
ir_drop_pct = 2.0              # share of 3% at 1.25 x peak power (2.4% at peak); each engine has 0.4%

[routing]
top_layer = "M7"               # signals to M7
top_supply_layer = "M9"        # M8 and M9 carry power only

# Clocks: core and APB in functional mode, both at 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ports in functional mode
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Ports in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained throughput of the workload run
[[goal]]
figure = "bench_bytes_per_cycle"
min = 8.0
