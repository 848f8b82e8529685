# Gien-PRS six-stage sign-off configuration

include = "signoff/gien_prs_s6.limits.toml"
design = "designs/gien_prs_s6.json"

[files]
synth = "build/s6/synth/gien_prs.v"
def = "build/s6/flow/final.def"
gds = "build/s6/flow/final.gds"

# SRAM macros, simulated by the project's models, since the kit's model ORs each write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps flops for scan flops and stitches the chains after synthesis; the RTL has the scan ports with each output gated by scan_en"

# Power from the sustained window of the workload run
[power]
workload = "test=workload"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"
# Bump feed points on every M9 strap under each bump's pad, bumps 50 um apart with VDD and VSS in a
# checkerboard, written by the power grid stage (flow/pdn.tcl) for the frozen outline into
# build/flow/power_sources.toml; make power_sources compares the two

# Lockup latches that the stitching step puts where a chain changes clock
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches hold a scan bit through the high phase where a chain passes between core_clk and ring_clk"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "each reset pin enters its own domain through a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "with scan_mode at 1 a low reset pin resets its domain at once; the tester holds the pins steady through capture"

[[crossing]]
scheme = "synchroniser"
from = ["g_stage[*].u_node.request", "u_node_0.request", "g_stage[*].u_node.ack", "u_node_0.ack", "u_tap.bist_start", "u_mbist.busy_q", "u_mbist.done_q"]
to = ["g_stage[*].u_node.u_req_sync.stage1_q", "u_node_0.u_req_sync.stage1_q", "g_stage[*].u_node.u_ack_sync.stage1_q", "u_node_0.u_ack_sync.stage1_q", "u_mbist.u_start_sync.stage1_q", "u_tap.u_busy_sync.stage1_q", "u_tap.u_done_sync.stage1_q"]
reason = "ring request and acknowledge levels, the BIST start pulse of one TCK period, and the BIST busy and done levels each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_stage[*].u_node.held_data", "g_stage[*].u_node.held_header", "g_stage[*].u_node.held_write", "u_node_0.held_data", "u_node_0.held_header", "u_node_0.held_write"]
reason = "a node holds its command, address and data from its request until the acknowledge, and the core copies them only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["g_stage[*].u_node.core_data", "u_node_0.core_data"]
reason = "the core holds the read data while it acknowledges, and the node takes it only on its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["g_stage[*].u_stage.u_table.u_collar.fail", "u_mbist.done_q"]
to = ["u_tap.dr"]
reason = "pass and fail stand still once BIST is done, and the TAP captures them only while its synchronized done is 1"
