# Sign-off of the top level with the four engine partitions in place
include = ["signoff/rxa_top.limits.toml", "signoff/rxa_top_bumps.toml"]
design = "design.json"
patience = 4

# The engine's views and layout: the routed engine's by default; CI points the views at the placed engine's
[vars]
engine_views = "build/flow/rxa_engine/abstract"
engine_gds = "build/flow/rxa_engine/6_final.gds"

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
gds = "$engine_gds"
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

# Clock-domain crossings between clk and pclk, and the asynchronous resets (the plan, sections Clocks and
# modes, and Resets and synchronizers). Shift mode only shifts the chains, which never mix domains.
[[crossing]]
scheme = "synchroniser"
from = ["core_idle", "u_apb_regs.enable_q", "u_apb_regs.req_q", "u_rule_load.cmd_ack"]
modes = ["func"]
reason = "STATUS.IDLE, the core's copy of ENABLE, and the rule request and acknowledge each cross through one two-stage rxa_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_sync_apb.stage1", "u_rst_sync_apb.stage2"]
modes = ["func"]
reason = "presetn is asserted asynchronously and released through rxa_reset_sync on pclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb_regs.u_core_reset_sync.stage1", "u_apb_regs.u_core_reset_sync.stage2", "u_rst_sync_core.stage1", "u_rst_sync_core.stage2"]
modes = ["func"]
reason = "rst_n is released through rxa_reset_sync on clk, and reaches STATUS.CORE_RESET through a synchronizer on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cmd_wdata", "u_apb_regs.cmd_op", "u_apb_regs.cmd_addr"]
to = ["u_rule_load.wdata_q", "u_rule_load.op_q", "u_rule_load.addr_q"]
modes = ["func"]
reason = "command held stable from the request until the acknowledge returns; the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_rule_load.cmd_rdata", "u_rule_load.cmd_accept"]
to = ["u_apb_regs.rdata_hi", "u_apb_regs.rdata_lo", "u_apb_regs.accept_q"]
modes = ["func"]
reason = "read data and outcome held stable from the acknowledge until the request falls; the APB side takes them on the synchronized acknowledge"

# The registers are 32-bit words at byte addresses (the interface specification, section Registers)
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address of 32-bit registers: bits 1:0 are ignored"
