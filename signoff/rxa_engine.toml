# Sign-off of the engine partition, tested where it stands in the top's testbench
include = "signoff/rxa_engine.limits.toml"
design = "designs/rxa_engine.json"

[files]
synth = "build/flow/rxa_engine/1_synth.v"
odb = "build/flow/rxa_engine/6_final.odb"
gds = "build/flow/rxa_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxa_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxa_engine_shift.sdc"]

# Engine ports: 40% of the period inside, 60% left to the top's registers and wire
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched by location after global placement and put in clock order after the clock tree"

[power]
workload = "test=workload"
macro_mw.fakeram_256x64 = 2.5
