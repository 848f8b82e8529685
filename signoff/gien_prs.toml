# Gien-PRS sign-off configuration

include = "signoff/gien_prs.limits.toml"
design = "design.json"

[files]
synth = "build/synth/gien_prs.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
