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
sdc = ["constraints/func.sdc", "constraints/ring_handshake.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/scan_ports.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "constraints/ring_handshake.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc", "constraints/ring_handshake.sdc"]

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
sources.VDD = [["M9", 34.400, 37.875], ["M9", 34.400, 41.875], ["M9", 34.400, 45.875], ["M9", 34.400, 49.875], ["M9", 34.400, 53.875], ["M9", 35.520, 37.875], ["M9", 35.520, 41.875], ["M9", 35.520, 45.875], ["M9", 35.520, 49.875], ["M9", 35.520, 53.875], ["M9", 36.640, 37.875], ["M9", 36.640, 41.875], ["M9", 36.640, 45.875], ["M9", 36.640, 49.875], ["M9", 36.640, 53.875], ["M9", 37.760, 37.875], ["M9", 37.760, 41.875], ["M9", 37.760, 45.875], ["M9", 37.760, 49.875], ["M9", 37.760, 53.875], ["M9", 38.880, 37.875], ["M9", 38.880, 41.875], ["M9", 38.880, 45.875], ["M9", 38.880, 49.875], ["M9", 38.880, 53.875], ["M9", 40.000, 37.875], ["M9", 40.000, 41.875], ["M9", 40.000, 45.875], ["M9", 40.000, 49.875], ["M9", 40.000, 53.875], ["M9", 41.120, 37.875], ["M9", 41.120, 41.875], ["M9", 41.120, 45.875], ["M9", 41.120, 49.875], ["M9", 41.120, 53.875], ["M9", 42.240, 37.875], ["M9", 42.240, 41.875], ["M9", 42.240, 45.875], ["M9", 42.240, 49.875], ["M9", 42.240, 53.875], ["M9", 43.360, 37.875], ["M9", 43.360, 41.875], ["M9", 43.360, 45.875], ["M9", 43.360, 49.875], ["M9", 43.360, 53.875], ["M9", 44.480, 37.875], ["M9", 44.480, 41.875], ["M9", 44.480, 45.875], ["M9", 44.480, 49.875], ["M9", 44.480, 53.875], ["M9", 45.600, 37.875], ["M9", 45.600, 41.875], ["M9", 45.600, 45.875], ["M9", 45.600, 49.875], ["M9", 45.600, 53.875], ["M9", 46.720, 37.875], ["M9", 46.720, 41.875], ["M9", 46.720, 45.875], ["M9", 46.720, 49.875], ["M9", 46.720, 53.875], ["M9", 47.840, 37.875], ["M9", 47.840, 41.875], ["M9", 47.840, 45.875], ["M9", 47.840, 49.875], ["M9", 47.840, 53.875], ["M9", 48.960, 37.875], ["M9", 48.960, 41.875], ["M9", 48.960, 45.875], ["M9", 48.960, 49.875], ["M9", 48.960, 53.875], ["M9", 84.800, 87.875], ["M9", 84.800, 91.875], ["M9", 84.800, 95.875], ["M9", 84.800, 99.875], ["M9", 84.800, 103.875], ["M9", 85.920, 87.875], ["M9", 85.920, 91.875], ["M9", 85.920, 95.875], ["M9", 85.920, 99.875], ["M9", 85.920, 103.875], ["M9", 87.040, 87.875], ["M9", 87.040, 91.875], ["M9", 87.040, 95.875], ["M9", 87.040, 99.875], ["M9", 87.040, 103.875], ["M9", 88.160, 87.875], ["M9", 88.160, 91.875], ["M9", 88.160, 95.875], ["M9", 88.160, 99.875], ["M9", 88.160, 103.875], ["M9", 89.280, 87.875], ["M9", 89.280, 91.875], ["M9", 89.280, 95.875], ["M9", 89.280, 99.875], ["M9", 89.280, 103.875], ["M9", 90.400, 87.875], ["M9", 90.400, 91.875], ["M9", 90.400, 95.875], ["M9", 90.400, 99.875], ["M9", 90.400, 103.875], ["M9", 91.520, 87.875], ["M9", 91.520, 91.875], ["M9", 91.520, 95.875], ["M9", 91.520, 99.875], ["M9", 91.520, 103.875], ["M9", 92.640, 87.875], ["M9", 92.640, 91.875], ["M9", 92.640, 95.875], ["M9", 92.640, 99.875], ["M9", 92.640, 103.875], ["M9", 93.760, 87.875], ["M9", 93.760, 91.875], ["M9", 93.760, 95.875], ["M9", 93.760, 99.875], ["M9", 93.760, 103.875], ["M9", 94.880, 87.875], ["M9", 94.880, 91.875], ["M9", 94.880, 95.875], ["M9", 94.880, 99.875], ["M9", 94.880, 103.875], ["M9", 96.000, 87.875], ["M9", 96.000, 91.875], ["M9", 96.000, 95.875], ["M9", 96.000, 99.875], ["M9", 96.000, 103.875], ["M9", 97.120, 87.875], ["M9", 97.120, 91.875], ["M9", 97.120, 95.875], ["M9", 97.120, 99.875], ["M9", 97.120, 103.875], ["M9", 98.240, 87.875], ["M9", 98.240, 91.875], ["M9", 98.240, 95.875], ["M9", 98.240, 99.875], ["M9", 98.240, 103.875], ["M9", 99.360, 87.875], ["M9", 99.360, 91.875], ["M9", 99.360, 95.875], ["M9", 99.360, 99.875], ["M9", 99.360, 103.875], ["M9", 134.080, 37.875], ["M9", 134.080, 41.875], ["M9", 134.080, 45.875], ["M9", 134.080, 49.875], ["M9", 134.080, 53.875], ["M9", 135.200, 37.875], ["M9", 135.200, 41.875], ["M9", 135.200, 45.875], ["M9", 135.200, 49.875], ["M9", 135.200, 53.875], ["M9", 136.320, 37.875], ["M9", 136.320, 41.875], ["M9", 136.320, 45.875], ["M9", 136.320, 49.875], ["M9", 136.320, 53.875], ["M9", 137.440, 37.875], ["M9", 137.440, 41.875], ["M9", 137.440, 45.875], ["M9", 137.440, 49.875], ["M9", 137.440, 53.875], ["M9", 138.560, 37.875], ["M9", 138.560, 41.875], ["M9", 138.560, 45.875], ["M9", 138.560, 49.875], ["M9", 138.560, 53.875], ["M9", 139.680, 37.875], ["M9", 139.680, 41.875], ["M9", 139.680, 45.875], ["M9", 139.680, 49.875], ["M9", 139.680, 53.875], ["M9", 140.800, 37.875], ["M9", 140.800, 41.875], ["M9", 140.800, 45.875], ["M9", 140.800, 49.875], ["M9", 140.800, 53.875], ["M9", 141.920, 37.875], ["M9", 141.920, 41.875], ["M9", 141.920, 45.875], ["M9", 141.920, 49.875], ["M9", 141.920, 53.875], ["M9", 143.040, 37.875], ["M9", 143.040, 41.875], ["M9", 143.040, 45.875], ["M9", 143.040, 49.875], ["M9", 143.040, 53.875], ["M9", 144.160, 37.875], ["M9", 144.160, 41.875], ["M9", 144.160, 45.875], ["M9", 144.160, 49.875], ["M9", 144.160, 53.875], ["M9", 145.280, 37.875], ["M9", 145.280, 41.875], ["M9", 145.280, 45.875], ["M9", 145.280, 49.875], ["M9", 145.280, 53.875], ["M9", 146.400, 37.875], ["M9", 146.400, 41.875], ["M9", 146.400, 45.875], ["M9", 146.400, 49.875], ["M9", 146.400, 53.875], ["M9", 147.520, 37.875], ["M9", 147.520, 41.875], ["M9", 147.520, 45.875], ["M9", 147.520, 49.875], ["M9", 147.520, 53.875], ["M9", 148.640, 37.875], ["M9", 148.640, 41.875], ["M9", 148.640, 45.875], ["M9", 148.640, 49.875], ["M9", 148.640, 53.875], ["M9", 184.480, 87.875], ["M9", 184.480, 91.875], ["M9", 184.480, 95.875], ["M9", 184.480, 99.875], ["M9", 184.480, 103.875], ["M9", 185.600, 87.875], ["M9", 185.600, 91.875], ["M9", 185.600, 95.875], ["M9", 185.600, 99.875], ["M9", 185.600, 103.875], ["M9", 186.720, 87.875], ["M9", 186.720, 91.875], ["M9", 186.720, 95.875], ["M9", 186.720, 99.875], ["M9", 186.720, 103.875], ["M9", 187.840, 87.875], ["M9", 187.840, 91.875], ["M9", 187.840, 95.875], ["M9", 187.840, 99.875], ["M9", 187.840, 103.875], ["M9", 188.960, 87.875], ["M9", 188.960, 91.875], ["M9", 188.960, 95.875], ["M9", 188.960, 99.875], ["M9", 188.960, 103.875], ["M9", 190.080, 87.875], ["M9", 190.080, 91.875], ["M9", 190.080, 95.875], ["M9", 190.080, 99.875], ["M9", 190.080, 103.875], ["M9", 191.200, 87.875], ["M9", 191.200, 91.875], ["M9", 191.200, 95.875], ["M9", 191.200, 99.875], ["M9", 191.200, 103.875], ["M9", 192.320, 87.875], ["M9", 192.320, 91.875], ["M9", 192.320, 95.875], ["M9", 192.320, 99.875], ["M9", 192.320, 103.875], ["M9", 193.440, 87.875], ["M9", 193.440, 91.875], ["M9", 193.440, 95.875], ["M9", 193.440, 99.875], ["M9", 193.440, 103.875], ["M9", 194.560, 87.875], ["M9", 194.560, 91.875], ["M9", 194.560, 95.875], ["M9", 194.560, 99.875], ["M9", 194.560, 103.875], ["M9", 195.680, 87.875], ["M9", 195.680, 91.875], ["M9", 195.680, 95.875], ["M9", 195.680, 99.875], ["M9", 195.680, 103.875], ["M9", 196.800, 87.875], ["M9", 196.800, 91.875], ["M9", 196.800, 95.875], ["M9", 196.800, 99.875], ["M9", 196.800, 103.875], ["M9", 197.920, 87.875], ["M9", 197.920, 91.875], ["M9", 197.920, 95.875], ["M9", 197.920, 99.875], ["M9", 197.920, 103.875], ["M9", 199.040, 87.875], ["M9", 199.040, 91.875], ["M9", 199.040, 95.875], ["M9", 199.040, 99.875], ["M9", 199.040, 103.875], ["M9", 234.880, 37.875], ["M9", 234.880, 41.875], ["M9", 234.880, 45.875], ["M9", 234.880, 49.875], ["M9", 234.880, 53.875], ["M9", 236.000, 37.875], ["M9", 236.000, 41.875], ["M9", 236.000, 45.875], ["M9", 236.000, 49.875], ["M9", 236.000, 53.875], ["M9", 237.120, 37.875], ["M9", 237.120, 41.875], ["M9", 237.120, 45.875], ["M9", 237.120, 49.875], ["M9", 237.120, 53.875], ["M9", 238.240, 37.875], ["M9", 238.240, 41.875], ["M9", 238.240, 45.875], ["M9", 238.240, 49.875], ["M9", 238.240, 53.875], ["M9", 239.360, 37.875], ["M9", 239.360, 41.875], ["M9", 239.360, 45.875], ["M9", 239.360, 49.875], ["M9", 239.360, 53.875], ["M9", 240.480, 37.875], ["M9", 240.480, 41.875], ["M9", 240.480, 45.875], ["M9", 240.480, 49.875], ["M9", 240.480, 53.875], ["M9", 241.600, 37.875], ["M9", 241.600, 41.875], ["M9", 241.600, 45.875], ["M9", 241.600, 49.875], ["M9", 241.600, 53.875], ["M9", 242.720, 37.875], ["M9", 242.720, 41.875], ["M9", 242.720, 45.875], ["M9", 242.720, 49.875], ["M9", 242.720, 53.875], ["M9", 243.840, 37.875], ["M9", 243.840, 41.875], ["M9", 243.840, 45.875], ["M9", 243.840, 49.875], ["M9", 243.840, 53.875], ["M9", 244.960, 37.875], ["M9", 244.960, 41.875], ["M9", 244.960, 45.875], ["M9", 244.960, 49.875], ["M9", 244.960, 53.875], ["M9", 246.080, 37.875], ["M9", 246.080, 41.875], ["M9", 246.080, 45.875], ["M9", 246.080, 49.875], ["M9", 246.080, 53.875], ["M9", 247.200, 37.875], ["M9", 247.200, 41.875], ["M9", 247.200, 45.875], ["M9", 247.200, 49.875], ["M9", 247.200, 53.875], ["M9", 248.320, 37.875], ["M9", 248.320, 41.875], ["M9", 248.320, 45.875], ["M9", 248.320, 49.875], ["M9", 248.320, 53.875], ["M9", 249.440, 37.875], ["M9", 249.440, 41.875], ["M9", 249.440, 45.875], ["M9", 249.440, 49.875], ["M9", 249.440, 53.875]]
sources.VSS = [["M9", 34.960, 87.875], ["M9", 34.960, 91.875], ["M9", 34.960, 95.875], ["M9", 34.960, 99.875], ["M9", 34.960, 103.875], ["M9", 36.080, 87.875], ["M9", 36.080, 91.875], ["M9", 36.080, 95.875], ["M9", 36.080, 99.875], ["M9", 36.080, 103.875], ["M9", 37.200, 87.875], ["M9", 37.200, 91.875], ["M9", 37.200, 95.875], ["M9", 37.200, 99.875], ["M9", 37.200, 103.875], ["M9", 38.320, 87.875], ["M9", 38.320, 91.875], ["M9", 38.320, 95.875], ["M9", 38.320, 99.875], ["M9", 38.320, 103.875], ["M9", 39.440, 87.875], ["M9", 39.440, 91.875], ["M9", 39.440, 95.875], ["M9", 39.440, 99.875], ["M9", 39.440, 103.875], ["M9", 40.560, 87.875], ["M9", 40.560, 91.875], ["M9", 40.560, 95.875], ["M9", 40.560, 99.875], ["M9", 40.560, 103.875], ["M9", 41.680, 87.875], ["M9", 41.680, 91.875], ["M9", 41.680, 95.875], ["M9", 41.680, 99.875], ["M9", 41.680, 103.875], ["M9", 42.800, 87.875], ["M9", 42.800, 91.875], ["M9", 42.800, 95.875], ["M9", 42.800, 99.875], ["M9", 42.800, 103.875], ["M9", 43.920, 87.875], ["M9", 43.920, 91.875], ["M9", 43.920, 95.875], ["M9", 43.920, 99.875], ["M9", 43.920, 103.875], ["M9", 45.040, 87.875], ["M9", 45.040, 91.875], ["M9", 45.040, 95.875], ["M9", 45.040, 99.875], ["M9", 45.040, 103.875], ["M9", 46.160, 87.875], ["M9", 46.160, 91.875], ["M9", 46.160, 95.875], ["M9", 46.160, 99.875], ["M9", 46.160, 103.875], ["M9", 47.280, 87.875], ["M9", 47.280, 91.875], ["M9", 47.280, 95.875], ["M9", 47.280, 99.875], ["M9", 47.280, 103.875], ["M9", 48.400, 87.875], ["M9", 48.400, 91.875], ["M9", 48.400, 95.875], ["M9", 48.400, 99.875], ["M9", 48.400, 103.875], ["M9", 84.240, 37.875], ["M9", 84.240, 41.875], ["M9", 84.240, 45.875], ["M9", 84.240, 49.875], ["M9", 84.240, 53.875], ["M9", 85.360, 37.875], ["M9", 85.360, 41.875], ["M9", 85.360, 45.875], ["M9", 85.360, 49.875], ["M9", 85.360, 53.875], ["M9", 86.480, 37.875], ["M9", 86.480, 41.875], ["M9", 86.480, 45.875], ["M9", 86.480, 49.875], ["M9", 86.480, 53.875], ["M9", 87.600, 37.875], ["M9", 87.600, 41.875], ["M9", 87.600, 45.875], ["M9", 87.600, 49.875], ["M9", 87.600, 53.875], ["M9", 88.720, 37.875], ["M9", 88.720, 41.875], ["M9", 88.720, 45.875], ["M9", 88.720, 49.875], ["M9", 88.720, 53.875], ["M9", 89.840, 37.875], ["M9", 89.840, 41.875], ["M9", 89.840, 45.875], ["M9", 89.840, 49.875], ["M9", 89.840, 53.875], ["M9", 90.960, 37.875], ["M9", 90.960, 41.875], ["M9", 90.960, 45.875], ["M9", 90.960, 49.875], ["M9", 90.960, 53.875], ["M9", 92.080, 37.875], ["M9", 92.080, 41.875], ["M9", 92.080, 45.875], ["M9", 92.080, 49.875], ["M9", 92.080, 53.875], ["M9", 93.200, 37.875], ["M9", 93.200, 41.875], ["M9", 93.200, 45.875], ["M9", 93.200, 49.875], ["M9", 93.200, 53.875], ["M9", 94.320, 37.875], ["M9", 94.320, 41.875], ["M9", 94.320, 45.875], ["M9", 94.320, 49.875], ["M9", 94.320, 53.875], ["M9", 95.440, 37.875], ["M9", 95.440, 41.875], ["M9", 95.440, 45.875], ["M9", 95.440, 49.875], ["M9", 95.440, 53.875], ["M9", 96.560, 37.875], ["M9", 96.560, 41.875], ["M9", 96.560, 45.875], ["M9", 96.560, 49.875], ["M9", 96.560, 53.875], ["M9", 97.680, 37.875], ["M9", 97.680, 41.875], ["M9", 97.680, 45.875], ["M9", 97.680, 49.875], ["M9", 97.680, 53.875], ["M9", 98.800, 37.875], ["M9", 98.800, 41.875], ["M9", 98.800, 45.875], ["M9", 98.800, 49.875], ["M9", 98.800, 53.875], ["M9", 134.640, 87.875], ["M9", 134.640, 91.875], ["M9", 134.640, 95.875], ["M9", 134.640, 99.875], ["M9", 134.640, 103.875], ["M9", 135.760, 87.875], ["M9", 135.760, 91.875], ["M9", 135.760, 95.875], ["M9", 135.760, 99.875], ["M9", 135.760, 103.875], ["M9", 136.880, 87.875], ["M9", 136.880, 91.875], ["M9", 136.880, 95.875], ["M9", 136.880, 99.875], ["M9", 136.880, 103.875], ["M9", 138.000, 87.875], ["M9", 138.000, 91.875], ["M9", 138.000, 95.875], ["M9", 138.000, 99.875], ["M9", 138.000, 103.875], ["M9", 139.120, 87.875], ["M9", 139.120, 91.875], ["M9", 139.120, 95.875], ["M9", 139.120, 99.875], ["M9", 139.120, 103.875], ["M9", 140.240, 87.875], ["M9", 140.240, 91.875], ["M9", 140.240, 95.875], ["M9", 140.240, 99.875], ["M9", 140.240, 103.875], ["M9", 141.360, 87.875], ["M9", 141.360, 91.875], ["M9", 141.360, 95.875], ["M9", 141.360, 99.875], ["M9", 141.360, 103.875], ["M9", 142.480, 87.875], ["M9", 142.480, 91.875], ["M9", 142.480, 95.875], ["M9", 142.480, 99.875], ["M9", 142.480, 103.875], ["M9", 143.600, 87.875], ["M9", 143.600, 91.875], ["M9", 143.600, 95.875], ["M9", 143.600, 99.875], ["M9", 143.600, 103.875], ["M9", 144.720, 87.875], ["M9", 144.720, 91.875], ["M9", 144.720, 95.875], ["M9", 144.720, 99.875], ["M9", 144.720, 103.875], ["M9", 145.840, 87.875], ["M9", 145.840, 91.875], ["M9", 145.840, 95.875], ["M9", 145.840, 99.875], ["M9", 145.840, 103.875], ["M9", 146.960, 87.875], ["M9", 146.960, 91.875], ["M9", 146.960, 95.875], ["M9", 146.960, 99.875], ["M9", 146.960, 103.875], ["M9", 148.080, 87.875], ["M9", 148.080, 91.875], ["M9", 148.080, 95.875], ["M9", 148.080, 99.875], ["M9", 148.080, 103.875], ["M9", 149.200, 87.875], ["M9", 149.200, 91.875], ["M9", 149.200, 95.875], ["M9", 149.200, 99.875], ["M9", 149.200, 103.875], ["M9", 185.040, 37.875], ["M9", 185.040, 41.875], ["M9", 185.040, 45.875], ["M9", 185.040, 49.875], ["M9", 185.040, 53.875], ["M9", 186.160, 37.875], ["M9", 186.160, 41.875], ["M9", 186.160, 45.875], ["M9", 186.160, 49.875], ["M9", 186.160, 53.875], ["M9", 187.280, 37.875], ["M9", 187.280, 41.875], ["M9", 187.280, 45.875], ["M9", 187.280, 49.875], ["M9", 187.280, 53.875], ["M9", 188.400, 37.875], ["M9", 188.400, 41.875], ["M9", 188.400, 45.875], ["M9", 188.400, 49.875], ["M9", 188.400, 53.875], ["M9", 189.520, 37.875], ["M9", 189.520, 41.875], ["M9", 189.520, 45.875], ["M9", 189.520, 49.875], ["M9", 189.520, 53.875], ["M9", 190.640, 37.875], ["M9", 190.640, 41.875], ["M9", 190.640, 45.875], ["M9", 190.640, 49.875], ["M9", 190.640, 53.875], ["M9", 191.760, 37.875], ["M9", 191.760, 41.875], ["M9", 191.760, 45.875], ["M9", 191.760, 49.875], ["M9", 191.760, 53.875], ["M9", 192.880, 37.875], ["M9", 192.880, 41.875], ["M9", 192.880, 45.875], ["M9", 192.880, 49.875], ["M9", 192.880, 53.875], ["M9", 194.000, 37.875], ["M9", 194.000, 41.875], ["M9", 194.000, 45.875], ["M9", 194.000, 49.875], ["M9", 194.000, 53.875], ["M9", 195.120, 37.875], ["M9", 195.120, 41.875], ["M9", 195.120, 45.875], ["M9", 195.120, 49.875], ["M9", 195.120, 53.875], ["M9", 196.240, 37.875], ["M9", 196.240, 41.875], ["M9", 196.240, 45.875], ["M9", 196.240, 49.875], ["M9", 196.240, 53.875], ["M9", 197.360, 37.875], ["M9", 197.360, 41.875], ["M9", 197.360, 45.875], ["M9", 197.360, 49.875], ["M9", 197.360, 53.875], ["M9", 198.480, 37.875], ["M9", 198.480, 41.875], ["M9", 198.480, 45.875], ["M9", 198.480, 49.875], ["M9", 198.480, 53.875], ["M9", 234.320, 87.875], ["M9", 234.320, 91.875], ["M9", 234.320, 95.875], ["M9", 234.320, 99.875], ["M9", 234.320, 103.875], ["M9", 235.440, 87.875], ["M9", 235.440, 91.875], ["M9", 235.440, 95.875], ["M9", 235.440, 99.875], ["M9", 235.440, 103.875], ["M9", 236.560, 87.875], ["M9", 236.560, 91.875], ["M9", 236.560, 95.875], ["M9", 236.560, 99.875], ["M9", 236.560, 103.875], ["M9", 237.680, 87.875], ["M9", 237.680, 91.875], ["M9", 237.680, 95.875], ["M9", 237.680, 99.875], ["M9", 237.680, 103.875], ["M9", 238.800, 87.875], ["M9", 238.800, 91.875], ["M9", 238.800, 95.875], ["M9", 238.800, 99.875], ["M9", 238.800, 103.875], ["M9", 239.920, 87.875], ["M9", 239.920, 91.875], ["M9", 239.920, 95.875], ["M9", 239.920, 99.875], ["M9", 239.920, 103.875], ["M9", 241.040, 87.875], ["M9", 241.040, 91.875], ["M9", 241.040, 95.875], ["M9", 241.040, 99.875], ["M9", 241.040, 103.875], ["M9", 242.160, 87.875], ["M9", 242.160, 91.875], ["M9", 242.160, 95.875], ["M9", 242.160, 99.875], ["M9", 242.160, 103.875], ["M9", 243.280, 87.875], ["M9", 243.280, 91.875], ["M9", 243.280, 95.875], ["M9", 243.280, 99.875], ["M9", 243.280, 103.875], ["M9", 244.400, 87.875], ["M9", 244.400, 91.875], ["M9", 244.400, 95.875], ["M9", 244.400, 99.875], ["M9", 244.400, 103.875], ["M9", 245.520, 87.875], ["M9", 245.520, 91.875], ["M9", 245.520, 95.875], ["M9", 245.520, 99.875], ["M9", 245.520, 103.875], ["M9", 246.640, 87.875], ["M9", 246.640, 91.875], ["M9", 246.640, 95.875], ["M9", 246.640, 99.875], ["M9", 246.640, 103.875], ["M9", 247.760, 87.875], ["M9", 247.760, 91.875], ["M9", 247.760, 95.875], ["M9", 247.760, 99.875], ["M9", 247.760, 103.875], ["M9", 248.880, 87.875], ["M9", 248.880, 91.875], ["M9", 248.880, 95.875], ["M9", 248.880, 99.875], ["M9", 248.880, 103.875]]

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
modes = ["capture", "shift"]
reason = "with scan_mode at 1 a low reset pin resets its domain at once; the tester holds the pins steady through shift and capture"

[[crossing]]
scheme = "synchroniser"
from = ["g_stage[*].u_node.request", "u_node_0.request", "g_stage[*].u_node.ack", "u_node_0.ack", "u_tap.bist_start", "u_mbist.offer_q", "u_tap.taken"]
to = ["g_stage[*].u_node.u_req_sync.stage1_q", "u_node_0.u_req_sync.stage1_q", "g_stage[*].u_node.u_ack_sync.stage1_q", "u_node_0.u_ack_sync.stage1_q", "u_mbist.u_start_sync.stage1_q", "u_tap.u_offer_sync.stage1_q", "u_mbist.u_taken_sync.stage1_q"]
reason = "ring request and acknowledge levels, the BIST start pulse of one TCK period, and the BIST status offer and its acknowledge each pass a two-flop synchronizer"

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
from = ["u_mbist.status_q"]
to = ["u_tap.status_held"]
reason = "the core holds its BIST status word from each offer until the TAP acknowledges it, and the TAP loads the word only on its synchronized offer"
