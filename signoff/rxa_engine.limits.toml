# Niaouli-RXA engine partition: the specification's targets
kind = "block"
kit = "asap7"
cells = 50000                  # twice the engine's estimate of 25,000 cells

[limits]
ir_drop_pct = 0.4              # share of 3% at 1.25 x peak power (2.4% at peak); the top has 2.0%

[routing]
top_layer = "M6"               # partitions are routed on M1 to M6
top_supply_layer = "M6"        # M7 and above belong to the top

# Core clock in functional mode, 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
