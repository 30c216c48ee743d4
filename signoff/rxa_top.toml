# Sign-off of the top level with the four engine partitions in place
include = ["signoff/rxa_top.limits.toml", "signoff/rxa_top_bumps.toml"]
design = "design.json"
patience = 4

# The engine's views: the routed engine's abstract by default; CI points this at the placed engine's
[vars]
engine_views = "build/flow/rxa_engine/abstract"

[files]
synth = "build/flow/rxa_top/1_synth.v"
odb = "build/flow/rxa_top/6_final.odb"
gds = "build/flow/rxa_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxa_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxa_top_shift.sdc"]

# Scan ports carry no traffic in function mode and get half a period of their own clock
[[timing.port]]
name = "scan_*20]"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4715]
output_ns = [0.0, 0.4715]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.v"]

[[macro]]
name = "rxa_engine"
lef = "$engine_views/rxa_engine.lef"
gds = "build/flow/rxa_engine/6_final.gds"
lib = { slow = "$engine_views/rxa_engine_slow.lib", typical = "$engine_views/rxa_engine_typical.lib", fast = "$engine_views/rxa_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched by location after global placement and put in clock order after the clock tree"

[power]
workload = "test=workload"
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_256x32 = 1.5
