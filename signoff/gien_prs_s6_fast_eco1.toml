# Gien-PRS 1.3 GHz grade, metal-only ECO, sign-off configuration

include = "signoff/gien_prs_s6_fast_eco1.limits.toml"
design = "designs/gien_prs_s6_fast_eco1.json"

# The patched RTL's netlist from the same synthesis script is the equivalence reference
[files]
synth = "build/s6_fast_eco1/synth/gien_prs.v"
def = "build/s6_fast_eco1/flow/final.def"
gds = "build/s6_fast_eco1/flow/final.gds"

# Start from release 1.3's routed grade, rebuilt by the frozen scripts and checked against its committed
# hash before the ECO stage runs
[frozen]
start = "build/s6_fast/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "a metal-only revision of release 1.3's grade: every base-layer cell, spare and filler stays where it is, and the change is made by rewiring spare cells and routing"

# Bounds derived in the specification's section on the metal-only ECO before the first ECO run
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 350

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
sdc = ["constraints/gien_prs_s6_fast/func.sdc", "constraints/ring_handshake.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gien_prs_s6_fast/shift.sdc", "constraints/scan_ports.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/gien_prs_s6_fast/capture.sdc", "constraints/ring_handshake.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gien_prs_s6_fast/mbist.sdc", "constraints/ring_handshake.sdc"]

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
# build/s6_fast/flow/power_sources.toml, which the ECO stage copies; make power_sources
# LEVEL=gien_prs_s6_fast_eco1 compares the two
sources.VDD = [["M9", 23.200, 19.895], ["M9", 23.200, 23.895], ["M9", 23.200, 27.895], ["M9", 23.200, 31.895], ["M9", 23.200, 35.895], ["M9", 24.320, 19.895], ["M9", 24.320, 23.895], ["M9", 24.320, 27.895], ["M9", 24.320, 31.895], ["M9", 24.320, 35.895], ["M9", 25.440, 19.895], ["M9", 25.440, 23.895], ["M9", 25.440, 27.895], ["M9", 25.440, 31.895], ["M9", 25.440, 35.895], ["M9", 26.560, 19.895], ["M9", 26.560, 23.895], ["M9", 26.560, 27.895], ["M9", 26.560, 31.895], ["M9", 26.560, 35.895], ["M9", 27.680, 19.895], ["M9", 27.680, 23.895], ["M9", 27.680, 27.895], ["M9", 27.680, 31.895], ["M9", 27.680, 35.895], ["M9", 28.800, 19.895], ["M9", 28.800, 23.895], ["M9", 28.800, 27.895], ["M9", 28.800, 31.895], ["M9", 28.800, 35.895], ["M9", 29.920, 19.895], ["M9", 29.920, 23.895], ["M9", 29.920, 27.895], ["M9", 29.920, 31.895], ["M9", 29.920, 35.895], ["M9", 31.040, 19.895], ["M9", 31.040, 23.895], ["M9", 31.040, 27.895], ["M9", 31.040, 31.895], ["M9", 31.040, 35.895], ["M9", 32.160, 19.895], ["M9", 32.160, 23.895], ["M9", 32.160, 27.895], ["M9", 32.160, 31.895], ["M9", 32.160, 35.895], ["M9", 33.280, 19.895], ["M9", 33.280, 23.895], ["M9", 33.280, 27.895], ["M9", 33.280, 31.895], ["M9", 33.280, 35.895], ["M9", 34.400, 19.895], ["M9", 34.400, 23.895], ["M9", 34.400, 27.895], ["M9", 34.400, 31.895], ["M9", 34.400, 35.895], ["M9", 35.520, 19.895], ["M9", 35.520, 23.895], ["M9", 35.520, 27.895], ["M9", 35.520, 31.895], ["M9", 35.520, 35.895], ["M9", 36.640, 19.895], ["M9", 36.640, 23.895], ["M9", 36.640, 27.895], ["M9", 36.640, 31.895], ["M9", 36.640, 35.895], ["M9", 37.760, 19.895], ["M9", 37.760, 23.895], ["M9", 37.760, 27.895], ["M9", 37.760, 31.895], ["M9", 37.760, 35.895], ["M9", 23.200, 119.895], ["M9", 23.200, 123.895], ["M9", 23.200, 127.895], ["M9", 23.200, 131.895], ["M9", 23.200, 135.895], ["M9", 24.320, 119.895], ["M9", 24.320, 123.895], ["M9", 24.320, 127.895], ["M9", 24.320, 131.895], ["M9", 24.320, 135.895], ["M9", 25.440, 119.895], ["M9", 25.440, 123.895], ["M9", 25.440, 127.895], ["M9", 25.440, 131.895], ["M9", 25.440, 135.895], ["M9", 26.560, 119.895], ["M9", 26.560, 123.895], ["M9", 26.560, 127.895], ["M9", 26.560, 131.895], ["M9", 26.560, 135.895], ["M9", 27.680, 119.895], ["M9", 27.680, 123.895], ["M9", 27.680, 127.895], ["M9", 27.680, 131.895], ["M9", 27.680, 135.895], ["M9", 28.800, 119.895], ["M9", 28.800, 123.895], ["M9", 28.800, 127.895], ["M9", 28.800, 131.895], ["M9", 28.800, 135.895], ["M9", 29.920, 119.895], ["M9", 29.920, 123.895], ["M9", 29.920, 127.895], ["M9", 29.920, 131.895], ["M9", 29.920, 135.895], ["M9", 31.040, 119.895], ["M9", 31.040, 123.895], ["M9", 31.040, 127.895], ["M9", 31.040, 131.895], ["M9", 31.040, 135.895], ["M9", 32.160, 119.895], ["M9", 32.160, 123.895], ["M9", 32.160, 127.895], ["M9", 32.160, 131.895], ["M9", 32.160, 135.895], ["M9", 33.280, 119.895], ["M9", 33.280, 123.895], ["M9", 33.280, 127.895], ["M9", 33.280, 131.895], ["M9", 33.280, 135.895], ["M9", 34.400, 119.895], ["M9", 34.400, 123.895], ["M9", 34.400, 127.895], ["M9", 34.400, 131.895], ["M9", 34.400, 135.895], ["M9", 35.520, 119.895], ["M9", 35.520, 123.895], ["M9", 35.520, 127.895], ["M9", 35.520, 131.895], ["M9", 35.520, 135.895], ["M9", 36.640, 119.895], ["M9", 36.640, 123.895], ["M9", 36.640, 127.895], ["M9", 36.640, 131.895], ["M9", 36.640, 135.895], ["M9", 37.760, 119.895], ["M9", 37.760, 123.895], ["M9", 37.760, 127.895], ["M9", 37.760, 131.895], ["M9", 37.760, 135.895], ["M9", 73.600, 69.895], ["M9", 73.600, 73.895], ["M9", 73.600, 77.895], ["M9", 73.600, 81.895], ["M9", 73.600, 85.895], ["M9", 74.720, 69.895], ["M9", 74.720, 73.895], ["M9", 74.720, 77.895], ["M9", 74.720, 81.895], ["M9", 74.720, 85.895], ["M9", 75.840, 69.895], ["M9", 75.840, 73.895], ["M9", 75.840, 77.895], ["M9", 75.840, 81.895], ["M9", 75.840, 85.895], ["M9", 76.960, 69.895], ["M9", 76.960, 73.895], ["M9", 76.960, 77.895], ["M9", 76.960, 81.895], ["M9", 76.960, 85.895], ["M9", 78.080, 69.895], ["M9", 78.080, 73.895], ["M9", 78.080, 77.895], ["M9", 78.080, 81.895], ["M9", 78.080, 85.895], ["M9", 79.200, 69.895], ["M9", 79.200, 73.895], ["M9", 79.200, 77.895], ["M9", 79.200, 81.895], ["M9", 79.200, 85.895], ["M9", 80.320, 69.895], ["M9", 80.320, 73.895], ["M9", 80.320, 77.895], ["M9", 80.320, 81.895], ["M9", 80.320, 85.895], ["M9", 81.440, 69.895], ["M9", 81.440, 73.895], ["M9", 81.440, 77.895], ["M9", 81.440, 81.895], ["M9", 81.440, 85.895], ["M9", 82.560, 69.895], ["M9", 82.560, 73.895], ["M9", 82.560, 77.895], ["M9", 82.560, 81.895], ["M9", 82.560, 85.895], ["M9", 83.680, 69.895], ["M9", 83.680, 73.895], ["M9", 83.680, 77.895], ["M9", 83.680, 81.895], ["M9", 83.680, 85.895], ["M9", 84.800, 69.895], ["M9", 84.800, 73.895], ["M9", 84.800, 77.895], ["M9", 84.800, 81.895], ["M9", 84.800, 85.895], ["M9", 85.920, 69.895], ["M9", 85.920, 73.895], ["M9", 85.920, 77.895], ["M9", 85.920, 81.895], ["M9", 85.920, 85.895], ["M9", 87.040, 69.895], ["M9", 87.040, 73.895], ["M9", 87.040, 77.895], ["M9", 87.040, 81.895], ["M9", 87.040, 85.895], ["M9", 88.160, 69.895], ["M9", 88.160, 73.895], ["M9", 88.160, 77.895], ["M9", 88.160, 81.895], ["M9", 88.160, 85.895], ["M9", 124.000, 19.895], ["M9", 124.000, 23.895], ["M9", 124.000, 27.895], ["M9", 124.000, 31.895], ["M9", 124.000, 35.895], ["M9", 125.120, 19.895], ["M9", 125.120, 23.895], ["M9", 125.120, 27.895], ["M9", 125.120, 31.895], ["M9", 125.120, 35.895], ["M9", 126.240, 19.895], ["M9", 126.240, 23.895], ["M9", 126.240, 27.895], ["M9", 126.240, 31.895], ["M9", 126.240, 35.895], ["M9", 127.360, 19.895], ["M9", 127.360, 23.895], ["M9", 127.360, 27.895], ["M9", 127.360, 31.895], ["M9", 127.360, 35.895], ["M9", 128.480, 19.895], ["M9", 128.480, 23.895], ["M9", 128.480, 27.895], ["M9", 128.480, 31.895], ["M9", 128.480, 35.895], ["M9", 129.600, 19.895], ["M9", 129.600, 23.895], ["M9", 129.600, 27.895], ["M9", 129.600, 31.895], ["M9", 129.600, 35.895], ["M9", 130.720, 19.895], ["M9", 130.720, 23.895], ["M9", 130.720, 27.895], ["M9", 130.720, 31.895], ["M9", 130.720, 35.895], ["M9", 131.840, 19.895], ["M9", 131.840, 23.895], ["M9", 131.840, 27.895], ["M9", 131.840, 31.895], ["M9", 131.840, 35.895], ["M9", 132.960, 19.895], ["M9", 132.960, 23.895], ["M9", 132.960, 27.895], ["M9", 132.960, 31.895], ["M9", 132.960, 35.895], ["M9", 134.080, 19.895], ["M9", 134.080, 23.895], ["M9", 134.080, 27.895], ["M9", 134.080, 31.895], ["M9", 134.080, 35.895], ["M9", 135.200, 19.895], ["M9", 135.200, 23.895], ["M9", 135.200, 27.895], ["M9", 135.200, 31.895], ["M9", 135.200, 35.895], ["M9", 136.320, 19.895], ["M9", 136.320, 23.895], ["M9", 136.320, 27.895], ["M9", 136.320, 31.895], ["M9", 136.320, 35.895], ["M9", 137.440, 19.895], ["M9", 137.440, 23.895], ["M9", 137.440, 27.895], ["M9", 137.440, 31.895], ["M9", 137.440, 35.895], ["M9", 124.000, 119.895], ["M9", 124.000, 123.895], ["M9", 124.000, 127.895], ["M9", 124.000, 131.895], ["M9", 124.000, 135.895], ["M9", 125.120, 119.895], ["M9", 125.120, 123.895], ["M9", 125.120, 127.895], ["M9", 125.120, 131.895], ["M9", 125.120, 135.895], ["M9", 126.240, 119.895], ["M9", 126.240, 123.895], ["M9", 126.240, 127.895], ["M9", 126.240, 131.895], ["M9", 126.240, 135.895], ["M9", 127.360, 119.895], ["M9", 127.360, 123.895], ["M9", 127.360, 127.895], ["M9", 127.360, 131.895], ["M9", 127.360, 135.895], ["M9", 128.480, 119.895], ["M9", 128.480, 123.895], ["M9", 128.480, 127.895], ["M9", 128.480, 131.895], ["M9", 128.480, 135.895], ["M9", 129.600, 119.895], ["M9", 129.600, 123.895], ["M9", 129.600, 127.895], ["M9", 129.600, 131.895], ["M9", 129.600, 135.895], ["M9", 130.720, 119.895], ["M9", 130.720, 123.895], ["M9", 130.720, 127.895], ["M9", 130.720, 131.895], ["M9", 130.720, 135.895], ["M9", 131.840, 119.895], ["M9", 131.840, 123.895], ["M9", 131.840, 127.895], ["M9", 131.840, 131.895], ["M9", 131.840, 135.895], ["M9", 132.960, 119.895], ["M9", 132.960, 123.895], ["M9", 132.960, 127.895], ["M9", 132.960, 131.895], ["M9", 132.960, 135.895], ["M9", 134.080, 119.895], ["M9", 134.080, 123.895], ["M9", 134.080, 127.895], ["M9", 134.080, 131.895], ["M9", 134.080, 135.895], ["M9", 135.200, 119.895], ["M9", 135.200, 123.895], ["M9", 135.200, 127.895], ["M9", 135.200, 131.895], ["M9", 135.200, 135.895], ["M9", 136.320, 119.895], ["M9", 136.320, 123.895], ["M9", 136.320, 127.895], ["M9", 136.320, 131.895], ["M9", 136.320, 135.895], ["M9", 137.440, 119.895], ["M9", 137.440, 123.895], ["M9", 137.440, 127.895], ["M9", 137.440, 131.895], ["M9", 137.440, 135.895], ["M9", 173.280, 69.895], ["M9", 173.280, 73.895], ["M9", 173.280, 77.895], ["M9", 173.280, 81.895], ["M9", 173.280, 85.895], ["M9", 174.400, 69.895], ["M9", 174.400, 73.895], ["M9", 174.400, 77.895], ["M9", 174.400, 81.895], ["M9", 174.400, 85.895], ["M9", 175.520, 69.895], ["M9", 175.520, 73.895], ["M9", 175.520, 77.895], ["M9", 175.520, 81.895], ["M9", 175.520, 85.895], ["M9", 176.640, 69.895], ["M9", 176.640, 73.895], ["M9", 176.640, 77.895], ["M9", 176.640, 81.895], ["M9", 176.640, 85.895], ["M9", 177.760, 69.895], ["M9", 177.760, 73.895], ["M9", 177.760, 77.895], ["M9", 177.760, 81.895], ["M9", 177.760, 85.895], ["M9", 178.880, 69.895], ["M9", 178.880, 73.895], ["M9", 178.880, 77.895], ["M9", 178.880, 81.895], ["M9", 178.880, 85.895], ["M9", 180.000, 69.895], ["M9", 180.000, 73.895], ["M9", 180.000, 77.895], ["M9", 180.000, 81.895], ["M9", 180.000, 85.895], ["M9", 181.120, 69.895], ["M9", 181.120, 73.895], ["M9", 181.120, 77.895], ["M9", 181.120, 81.895], ["M9", 181.120, 85.895], ["M9", 182.240, 69.895], ["M9", 182.240, 73.895], ["M9", 182.240, 77.895], ["M9", 182.240, 81.895], ["M9", 182.240, 85.895], ["M9", 183.360, 69.895], ["M9", 183.360, 73.895], ["M9", 183.360, 77.895], ["M9", 183.360, 81.895], ["M9", 183.360, 85.895], ["M9", 184.480, 69.895], ["M9", 184.480, 73.895], ["M9", 184.480, 77.895], ["M9", 184.480, 81.895], ["M9", 184.480, 85.895], ["M9", 185.600, 69.895], ["M9", 185.600, 73.895], ["M9", 185.600, 77.895], ["M9", 185.600, 81.895], ["M9", 185.600, 85.895], ["M9", 186.720, 69.895], ["M9", 186.720, 73.895], ["M9", 186.720, 77.895], ["M9", 186.720, 81.895], ["M9", 186.720, 85.895], ["M9", 187.840, 69.895], ["M9", 187.840, 73.895], ["M9", 187.840, 77.895], ["M9", 187.840, 81.895], ["M9", 187.840, 85.895], ["M9", 223.680, 19.895], ["M9", 223.680, 23.895], ["M9", 223.680, 27.895], ["M9", 223.680, 31.895], ["M9", 223.680, 35.895], ["M9", 224.800, 19.895], ["M9", 224.800, 23.895], ["M9", 224.800, 27.895], ["M9", 224.800, 31.895], ["M9", 224.800, 35.895], ["M9", 225.920, 19.895], ["M9", 225.920, 23.895], ["M9", 225.920, 27.895], ["M9", 225.920, 31.895], ["M9", 225.920, 35.895], ["M9", 227.040, 19.895], ["M9", 227.040, 23.895], ["M9", 227.040, 27.895], ["M9", 227.040, 31.895], ["M9", 227.040, 35.895], ["M9", 228.160, 19.895], ["M9", 228.160, 23.895], ["M9", 228.160, 27.895], ["M9", 228.160, 31.895], ["M9", 228.160, 35.895], ["M9", 229.280, 19.895], ["M9", 229.280, 23.895], ["M9", 229.280, 27.895], ["M9", 229.280, 31.895], ["M9", 229.280, 35.895], ["M9", 230.400, 19.895], ["M9", 230.400, 23.895], ["M9", 230.400, 27.895], ["M9", 230.400, 31.895], ["M9", 230.400, 35.895], ["M9", 231.520, 19.895], ["M9", 231.520, 23.895], ["M9", 231.520, 27.895], ["M9", 231.520, 31.895], ["M9", 231.520, 35.895], ["M9", 232.640, 19.895], ["M9", 232.640, 23.895], ["M9", 232.640, 27.895], ["M9", 232.640, 31.895], ["M9", 232.640, 35.895], ["M9", 233.760, 19.895], ["M9", 233.760, 23.895], ["M9", 233.760, 27.895], ["M9", 233.760, 31.895], ["M9", 233.760, 35.895], ["M9", 234.880, 19.895], ["M9", 234.880, 23.895], ["M9", 234.880, 27.895], ["M9", 234.880, 31.895], ["M9", 234.880, 35.895], ["M9", 236.000, 19.895], ["M9", 236.000, 23.895], ["M9", 236.000, 27.895], ["M9", 236.000, 31.895], ["M9", 236.000, 35.895], ["M9", 237.120, 19.895], ["M9", 237.120, 23.895], ["M9", 237.120, 27.895], ["M9", 237.120, 31.895], ["M9", 237.120, 35.895], ["M9", 238.240, 19.895], ["M9", 238.240, 23.895], ["M9", 238.240, 27.895], ["M9", 238.240, 31.895], ["M9", 238.240, 35.895], ["M9", 223.680, 119.895], ["M9", 223.680, 123.895], ["M9", 223.680, 127.895], ["M9", 223.680, 131.895], ["M9", 223.680, 135.895], ["M9", 224.800, 119.895], ["M9", 224.800, 123.895], ["M9", 224.800, 127.895], ["M9", 224.800, 131.895], ["M9", 224.800, 135.895], ["M9", 225.920, 119.895], ["M9", 225.920, 123.895], ["M9", 225.920, 127.895], ["M9", 225.920, 131.895], ["M9", 225.920, 135.895], ["M9", 227.040, 119.895], ["M9", 227.040, 123.895], ["M9", 227.040, 127.895], ["M9", 227.040, 131.895], ["M9", 227.040, 135.895], ["M9", 228.160, 119.895], ["M9", 228.160, 123.895], ["M9", 228.160, 127.895], ["M9", 228.160, 131.895], ["M9", 228.160, 135.895], ["M9", 229.280, 119.895], ["M9", 229.280, 123.895], ["M9", 229.280, 127.895], ["M9", 229.280, 131.895], ["M9", 229.280, 135.895], ["M9", 230.400, 119.895], ["M9", 230.400, 123.895], ["M9", 230.400, 127.895], ["M9", 230.400, 131.895], ["M9", 230.400, 135.895], ["M9", 231.520, 119.895], ["M9", 231.520, 123.895], ["M9", 231.520, 127.895], ["M9", 231.520, 131.895], ["M9", 231.520, 135.895], ["M9", 232.640, 119.895], ["M9", 232.640, 123.895], ["M9", 232.640, 127.895], ["M9", 232.640, 131.895], ["M9", 232.640, 135.895], ["M9", 233.760, 119.895], ["M9", 233.760, 123.895], ["M9", 233.760, 127.895], ["M9", 233.760, 131.895], ["M9", 233.760, 135.895], ["M9", 234.880, 119.895], ["M9", 234.880, 123.895], ["M9", 234.880, 127.895], ["M9", 234.880, 131.895], ["M9", 234.880, 135.895], ["M9", 236.000, 119.895], ["M9", 236.000, 123.895], ["M9", 236.000, 127.895], ["M9", 236.000, 131.895], ["M9", 236.000, 135.895], ["M9", 237.120, 119.895], ["M9", 237.120, 123.895], ["M9", 237.120, 127.895], ["M9", 237.120, 131.895], ["M9", 237.120, 135.895], ["M9", 238.240, 119.895], ["M9", 238.240, 123.895], ["M9", 238.240, 127.895], ["M9", 238.240, 131.895], ["M9", 238.240, 135.895], ["M9", 274.080, 69.895], ["M9", 274.080, 73.895], ["M9", 274.080, 77.895], ["M9", 274.080, 81.895], ["M9", 274.080, 85.895], ["M9", 275.200, 69.895], ["M9", 275.200, 73.895], ["M9", 275.200, 77.895], ["M9", 275.200, 81.895], ["M9", 275.200, 85.895], ["M9", 276.320, 69.895], ["M9", 276.320, 73.895], ["M9", 276.320, 77.895], ["M9", 276.320, 81.895], ["M9", 276.320, 85.895], ["M9", 277.440, 69.895], ["M9", 277.440, 73.895], ["M9", 277.440, 77.895], ["M9", 277.440, 81.895], ["M9", 277.440, 85.895], ["M9", 278.560, 69.895], ["M9", 278.560, 73.895], ["M9", 278.560, 77.895], ["M9", 278.560, 81.895], ["M9", 278.560, 85.895], ["M9", 279.680, 69.895], ["M9", 279.680, 73.895], ["M9", 279.680, 77.895], ["M9", 279.680, 81.895], ["M9", 279.680, 85.895], ["M9", 280.800, 69.895], ["M9", 280.800, 73.895], ["M9", 280.800, 77.895], ["M9", 280.800, 81.895], ["M9", 280.800, 85.895], ["M9", 281.920, 69.895], ["M9", 281.920, 73.895], ["M9", 281.920, 77.895], ["M9", 281.920, 81.895], ["M9", 281.920, 85.895], ["M9", 283.040, 69.895], ["M9", 283.040, 73.895], ["M9", 283.040, 77.895], ["M9", 283.040, 81.895], ["M9", 283.040, 85.895], ["M9", 284.160, 69.895], ["M9", 284.160, 73.895], ["M9", 284.160, 77.895], ["M9", 284.160, 81.895], ["M9", 284.160, 85.895], ["M9", 285.280, 69.895], ["M9", 285.280, 73.895], ["M9", 285.280, 77.895], ["M9", 285.280, 81.895], ["M9", 285.280, 85.895], ["M9", 286.400, 69.895], ["M9", 286.400, 73.895], ["M9", 286.400, 77.895], ["M9", 286.400, 81.895], ["M9", 286.400, 85.895], ["M9", 287.520, 69.895], ["M9", 287.520, 73.895], ["M9", 287.520, 77.895], ["M9", 287.520, 81.895], ["M9", 287.520, 85.895]]
sources.VSS = [["M9", 23.760, 69.895], ["M9", 23.760, 73.895], ["M9", 23.760, 77.895], ["M9", 23.760, 81.895], ["M9", 23.760, 85.895], ["M9", 24.880, 69.895], ["M9", 24.880, 73.895], ["M9", 24.880, 77.895], ["M9", 24.880, 81.895], ["M9", 24.880, 85.895], ["M9", 26.000, 69.895], ["M9", 26.000, 73.895], ["M9", 26.000, 77.895], ["M9", 26.000, 81.895], ["M9", 26.000, 85.895], ["M9", 27.120, 69.895], ["M9", 27.120, 73.895], ["M9", 27.120, 77.895], ["M9", 27.120, 81.895], ["M9", 27.120, 85.895], ["M9", 28.240, 69.895], ["M9", 28.240, 73.895], ["M9", 28.240, 77.895], ["M9", 28.240, 81.895], ["M9", 28.240, 85.895], ["M9", 29.360, 69.895], ["M9", 29.360, 73.895], ["M9", 29.360, 77.895], ["M9", 29.360, 81.895], ["M9", 29.360, 85.895], ["M9", 30.480, 69.895], ["M9", 30.480, 73.895], ["M9", 30.480, 77.895], ["M9", 30.480, 81.895], ["M9", 30.480, 85.895], ["M9", 31.600, 69.895], ["M9", 31.600, 73.895], ["M9", 31.600, 77.895], ["M9", 31.600, 81.895], ["M9", 31.600, 85.895], ["M9", 32.720, 69.895], ["M9", 32.720, 73.895], ["M9", 32.720, 77.895], ["M9", 32.720, 81.895], ["M9", 32.720, 85.895], ["M9", 33.840, 69.895], ["M9", 33.840, 73.895], ["M9", 33.840, 77.895], ["M9", 33.840, 81.895], ["M9", 33.840, 85.895], ["M9", 34.960, 69.895], ["M9", 34.960, 73.895], ["M9", 34.960, 77.895], ["M9", 34.960, 81.895], ["M9", 34.960, 85.895], ["M9", 36.080, 69.895], ["M9", 36.080, 73.895], ["M9", 36.080, 77.895], ["M9", 36.080, 81.895], ["M9", 36.080, 85.895], ["M9", 37.200, 69.895], ["M9", 37.200, 73.895], ["M9", 37.200, 77.895], ["M9", 37.200, 81.895], ["M9", 37.200, 85.895], ["M9", 38.320, 69.895], ["M9", 38.320, 73.895], ["M9", 38.320, 77.895], ["M9", 38.320, 81.895], ["M9", 38.320, 85.895], ["M9", 73.040, 19.895], ["M9", 73.040, 23.895], ["M9", 73.040, 27.895], ["M9", 73.040, 31.895], ["M9", 73.040, 35.895], ["M9", 74.160, 19.895], ["M9", 74.160, 23.895], ["M9", 74.160, 27.895], ["M9", 74.160, 31.895], ["M9", 74.160, 35.895], ["M9", 75.280, 19.895], ["M9", 75.280, 23.895], ["M9", 75.280, 27.895], ["M9", 75.280, 31.895], ["M9", 75.280, 35.895], ["M9", 76.400, 19.895], ["M9", 76.400, 23.895], ["M9", 76.400, 27.895], ["M9", 76.400, 31.895], ["M9", 76.400, 35.895], ["M9", 77.520, 19.895], ["M9", 77.520, 23.895], ["M9", 77.520, 27.895], ["M9", 77.520, 31.895], ["M9", 77.520, 35.895], ["M9", 78.640, 19.895], ["M9", 78.640, 23.895], ["M9", 78.640, 27.895], ["M9", 78.640, 31.895], ["M9", 78.640, 35.895], ["M9", 79.760, 19.895], ["M9", 79.760, 23.895], ["M9", 79.760, 27.895], ["M9", 79.760, 31.895], ["M9", 79.760, 35.895], ["M9", 80.880, 19.895], ["M9", 80.880, 23.895], ["M9", 80.880, 27.895], ["M9", 80.880, 31.895], ["M9", 80.880, 35.895], ["M9", 82.000, 19.895], ["M9", 82.000, 23.895], ["M9", 82.000, 27.895], ["M9", 82.000, 31.895], ["M9", 82.000, 35.895], ["M9", 83.120, 19.895], ["M9", 83.120, 23.895], ["M9", 83.120, 27.895], ["M9", 83.120, 31.895], ["M9", 83.120, 35.895], ["M9", 84.240, 19.895], ["M9", 84.240, 23.895], ["M9", 84.240, 27.895], ["M9", 84.240, 31.895], ["M9", 84.240, 35.895], ["M9", 85.360, 19.895], ["M9", 85.360, 23.895], ["M9", 85.360, 27.895], ["M9", 85.360, 31.895], ["M9", 85.360, 35.895], ["M9", 86.480, 19.895], ["M9", 86.480, 23.895], ["M9", 86.480, 27.895], ["M9", 86.480, 31.895], ["M9", 86.480, 35.895], ["M9", 87.600, 19.895], ["M9", 87.600, 23.895], ["M9", 87.600, 27.895], ["M9", 87.600, 31.895], ["M9", 87.600, 35.895], ["M9", 73.040, 119.895], ["M9", 73.040, 123.895], ["M9", 73.040, 127.895], ["M9", 73.040, 131.895], ["M9", 73.040, 135.895], ["M9", 74.160, 119.895], ["M9", 74.160, 123.895], ["M9", 74.160, 127.895], ["M9", 74.160, 131.895], ["M9", 74.160, 135.895], ["M9", 75.280, 119.895], ["M9", 75.280, 123.895], ["M9", 75.280, 127.895], ["M9", 75.280, 131.895], ["M9", 75.280, 135.895], ["M9", 76.400, 119.895], ["M9", 76.400, 123.895], ["M9", 76.400, 127.895], ["M9", 76.400, 131.895], ["M9", 76.400, 135.895], ["M9", 77.520, 119.895], ["M9", 77.520, 123.895], ["M9", 77.520, 127.895], ["M9", 77.520, 131.895], ["M9", 77.520, 135.895], ["M9", 78.640, 119.895], ["M9", 78.640, 123.895], ["M9", 78.640, 127.895], ["M9", 78.640, 131.895], ["M9", 78.640, 135.895], ["M9", 79.760, 119.895], ["M9", 79.760, 123.895], ["M9", 79.760, 127.895], ["M9", 79.760, 131.895], ["M9", 79.760, 135.895], ["M9", 80.880, 119.895], ["M9", 80.880, 123.895], ["M9", 80.880, 127.895], ["M9", 80.880, 131.895], ["M9", 80.880, 135.895], ["M9", 82.000, 119.895], ["M9", 82.000, 123.895], ["M9", 82.000, 127.895], ["M9", 82.000, 131.895], ["M9", 82.000, 135.895], ["M9", 83.120, 119.895], ["M9", 83.120, 123.895], ["M9", 83.120, 127.895], ["M9", 83.120, 131.895], ["M9", 83.120, 135.895], ["M9", 84.240, 119.895], ["M9", 84.240, 123.895], ["M9", 84.240, 127.895], ["M9", 84.240, 131.895], ["M9", 84.240, 135.895], ["M9", 85.360, 119.895], ["M9", 85.360, 123.895], ["M9", 85.360, 127.895], ["M9", 85.360, 131.895], ["M9", 85.360, 135.895], ["M9", 86.480, 119.895], ["M9", 86.480, 123.895], ["M9", 86.480, 127.895], ["M9", 86.480, 131.895], ["M9", 86.480, 135.895], ["M9", 87.600, 119.895], ["M9", 87.600, 123.895], ["M9", 87.600, 127.895], ["M9", 87.600, 131.895], ["M9", 87.600, 135.895], ["M9", 123.440, 69.895], ["M9", 123.440, 73.895], ["M9", 123.440, 77.895], ["M9", 123.440, 81.895], ["M9", 123.440, 85.895], ["M9", 124.560, 69.895], ["M9", 124.560, 73.895], ["M9", 124.560, 77.895], ["M9", 124.560, 81.895], ["M9", 124.560, 85.895], ["M9", 125.680, 69.895], ["M9", 125.680, 73.895], ["M9", 125.680, 77.895], ["M9", 125.680, 81.895], ["M9", 125.680, 85.895], ["M9", 126.800, 69.895], ["M9", 126.800, 73.895], ["M9", 126.800, 77.895], ["M9", 126.800, 81.895], ["M9", 126.800, 85.895], ["M9", 127.920, 69.895], ["M9", 127.920, 73.895], ["M9", 127.920, 77.895], ["M9", 127.920, 81.895], ["M9", 127.920, 85.895], ["M9", 129.040, 69.895], ["M9", 129.040, 73.895], ["M9", 129.040, 77.895], ["M9", 129.040, 81.895], ["M9", 129.040, 85.895], ["M9", 130.160, 69.895], ["M9", 130.160, 73.895], ["M9", 130.160, 77.895], ["M9", 130.160, 81.895], ["M9", 130.160, 85.895], ["M9", 131.280, 69.895], ["M9", 131.280, 73.895], ["M9", 131.280, 77.895], ["M9", 131.280, 81.895], ["M9", 131.280, 85.895], ["M9", 132.400, 69.895], ["M9", 132.400, 73.895], ["M9", 132.400, 77.895], ["M9", 132.400, 81.895], ["M9", 132.400, 85.895], ["M9", 133.520, 69.895], ["M9", 133.520, 73.895], ["M9", 133.520, 77.895], ["M9", 133.520, 81.895], ["M9", 133.520, 85.895], ["M9", 134.640, 69.895], ["M9", 134.640, 73.895], ["M9", 134.640, 77.895], ["M9", 134.640, 81.895], ["M9", 134.640, 85.895], ["M9", 135.760, 69.895], ["M9", 135.760, 73.895], ["M9", 135.760, 77.895], ["M9", 135.760, 81.895], ["M9", 135.760, 85.895], ["M9", 136.880, 69.895], ["M9", 136.880, 73.895], ["M9", 136.880, 77.895], ["M9", 136.880, 81.895], ["M9", 136.880, 85.895], ["M9", 138.000, 69.895], ["M9", 138.000, 73.895], ["M9", 138.000, 77.895], ["M9", 138.000, 81.895], ["M9", 138.000, 85.895], ["M9", 173.840, 19.895], ["M9", 173.840, 23.895], ["M9", 173.840, 27.895], ["M9", 173.840, 31.895], ["M9", 173.840, 35.895], ["M9", 174.960, 19.895], ["M9", 174.960, 23.895], ["M9", 174.960, 27.895], ["M9", 174.960, 31.895], ["M9", 174.960, 35.895], ["M9", 176.080, 19.895], ["M9", 176.080, 23.895], ["M9", 176.080, 27.895], ["M9", 176.080, 31.895], ["M9", 176.080, 35.895], ["M9", 177.200, 19.895], ["M9", 177.200, 23.895], ["M9", 177.200, 27.895], ["M9", 177.200, 31.895], ["M9", 177.200, 35.895], ["M9", 178.320, 19.895], ["M9", 178.320, 23.895], ["M9", 178.320, 27.895], ["M9", 178.320, 31.895], ["M9", 178.320, 35.895], ["M9", 179.440, 19.895], ["M9", 179.440, 23.895], ["M9", 179.440, 27.895], ["M9", 179.440, 31.895], ["M9", 179.440, 35.895], ["M9", 180.560, 19.895], ["M9", 180.560, 23.895], ["M9", 180.560, 27.895], ["M9", 180.560, 31.895], ["M9", 180.560, 35.895], ["M9", 181.680, 19.895], ["M9", 181.680, 23.895], ["M9", 181.680, 27.895], ["M9", 181.680, 31.895], ["M9", 181.680, 35.895], ["M9", 182.800, 19.895], ["M9", 182.800, 23.895], ["M9", 182.800, 27.895], ["M9", 182.800, 31.895], ["M9", 182.800, 35.895], ["M9", 183.920, 19.895], ["M9", 183.920, 23.895], ["M9", 183.920, 27.895], ["M9", 183.920, 31.895], ["M9", 183.920, 35.895], ["M9", 185.040, 19.895], ["M9", 185.040, 23.895], ["M9", 185.040, 27.895], ["M9", 185.040, 31.895], ["M9", 185.040, 35.895], ["M9", 186.160, 19.895], ["M9", 186.160, 23.895], ["M9", 186.160, 27.895], ["M9", 186.160, 31.895], ["M9", 186.160, 35.895], ["M9", 187.280, 19.895], ["M9", 187.280, 23.895], ["M9", 187.280, 27.895], ["M9", 187.280, 31.895], ["M9", 187.280, 35.895], ["M9", 188.400, 19.895], ["M9", 188.400, 23.895], ["M9", 188.400, 27.895], ["M9", 188.400, 31.895], ["M9", 188.400, 35.895], ["M9", 173.840, 119.895], ["M9", 173.840, 123.895], ["M9", 173.840, 127.895], ["M9", 173.840, 131.895], ["M9", 173.840, 135.895], ["M9", 174.960, 119.895], ["M9", 174.960, 123.895], ["M9", 174.960, 127.895], ["M9", 174.960, 131.895], ["M9", 174.960, 135.895], ["M9", 176.080, 119.895], ["M9", 176.080, 123.895], ["M9", 176.080, 127.895], ["M9", 176.080, 131.895], ["M9", 176.080, 135.895], ["M9", 177.200, 119.895], ["M9", 177.200, 123.895], ["M9", 177.200, 127.895], ["M9", 177.200, 131.895], ["M9", 177.200, 135.895], ["M9", 178.320, 119.895], ["M9", 178.320, 123.895], ["M9", 178.320, 127.895], ["M9", 178.320, 131.895], ["M9", 178.320, 135.895], ["M9", 179.440, 119.895], ["M9", 179.440, 123.895], ["M9", 179.440, 127.895], ["M9", 179.440, 131.895], ["M9", 179.440, 135.895], ["M9", 180.560, 119.895], ["M9", 180.560, 123.895], ["M9", 180.560, 127.895], ["M9", 180.560, 131.895], ["M9", 180.560, 135.895], ["M9", 181.680, 119.895], ["M9", 181.680, 123.895], ["M9", 181.680, 127.895], ["M9", 181.680, 131.895], ["M9", 181.680, 135.895], ["M9", 182.800, 119.895], ["M9", 182.800, 123.895], ["M9", 182.800, 127.895], ["M9", 182.800, 131.895], ["M9", 182.800, 135.895], ["M9", 183.920, 119.895], ["M9", 183.920, 123.895], ["M9", 183.920, 127.895], ["M9", 183.920, 131.895], ["M9", 183.920, 135.895], ["M9", 185.040, 119.895], ["M9", 185.040, 123.895], ["M9", 185.040, 127.895], ["M9", 185.040, 131.895], ["M9", 185.040, 135.895], ["M9", 186.160, 119.895], ["M9", 186.160, 123.895], ["M9", 186.160, 127.895], ["M9", 186.160, 131.895], ["M9", 186.160, 135.895], ["M9", 187.280, 119.895], ["M9", 187.280, 123.895], ["M9", 187.280, 127.895], ["M9", 187.280, 131.895], ["M9", 187.280, 135.895], ["M9", 188.400, 119.895], ["M9", 188.400, 123.895], ["M9", 188.400, 127.895], ["M9", 188.400, 131.895], ["M9", 188.400, 135.895], ["M9", 223.120, 69.895], ["M9", 223.120, 73.895], ["M9", 223.120, 77.895], ["M9", 223.120, 81.895], ["M9", 223.120, 85.895], ["M9", 224.240, 69.895], ["M9", 224.240, 73.895], ["M9", 224.240, 77.895], ["M9", 224.240, 81.895], ["M9", 224.240, 85.895], ["M9", 225.360, 69.895], ["M9", 225.360, 73.895], ["M9", 225.360, 77.895], ["M9", 225.360, 81.895], ["M9", 225.360, 85.895], ["M9", 226.480, 69.895], ["M9", 226.480, 73.895], ["M9", 226.480, 77.895], ["M9", 226.480, 81.895], ["M9", 226.480, 85.895], ["M9", 227.600, 69.895], ["M9", 227.600, 73.895], ["M9", 227.600, 77.895], ["M9", 227.600, 81.895], ["M9", 227.600, 85.895], ["M9", 228.720, 69.895], ["M9", 228.720, 73.895], ["M9", 228.720, 77.895], ["M9", 228.720, 81.895], ["M9", 228.720, 85.895], ["M9", 229.840, 69.895], ["M9", 229.840, 73.895], ["M9", 229.840, 77.895], ["M9", 229.840, 81.895], ["M9", 229.840, 85.895], ["M9", 230.960, 69.895], ["M9", 230.960, 73.895], ["M9", 230.960, 77.895], ["M9", 230.960, 81.895], ["M9", 230.960, 85.895], ["M9", 232.080, 69.895], ["M9", 232.080, 73.895], ["M9", 232.080, 77.895], ["M9", 232.080, 81.895], ["M9", 232.080, 85.895], ["M9", 233.200, 69.895], ["M9", 233.200, 73.895], ["M9", 233.200, 77.895], ["M9", 233.200, 81.895], ["M9", 233.200, 85.895], ["M9", 234.320, 69.895], ["M9", 234.320, 73.895], ["M9", 234.320, 77.895], ["M9", 234.320, 81.895], ["M9", 234.320, 85.895], ["M9", 235.440, 69.895], ["M9", 235.440, 73.895], ["M9", 235.440, 77.895], ["M9", 235.440, 81.895], ["M9", 235.440, 85.895], ["M9", 236.560, 69.895], ["M9", 236.560, 73.895], ["M9", 236.560, 77.895], ["M9", 236.560, 81.895], ["M9", 236.560, 85.895], ["M9", 237.680, 69.895], ["M9", 237.680, 73.895], ["M9", 237.680, 77.895], ["M9", 237.680, 81.895], ["M9", 237.680, 85.895], ["M9", 273.520, 19.895], ["M9", 273.520, 23.895], ["M9", 273.520, 27.895], ["M9", 273.520, 31.895], ["M9", 273.520, 35.895], ["M9", 274.640, 19.895], ["M9", 274.640, 23.895], ["M9", 274.640, 27.895], ["M9", 274.640, 31.895], ["M9", 274.640, 35.895], ["M9", 275.760, 19.895], ["M9", 275.760, 23.895], ["M9", 275.760, 27.895], ["M9", 275.760, 31.895], ["M9", 275.760, 35.895], ["M9", 276.880, 19.895], ["M9", 276.880, 23.895], ["M9", 276.880, 27.895], ["M9", 276.880, 31.895], ["M9", 276.880, 35.895], ["M9", 278.000, 19.895], ["M9", 278.000, 23.895], ["M9", 278.000, 27.895], ["M9", 278.000, 31.895], ["M9", 278.000, 35.895], ["M9", 279.120, 19.895], ["M9", 279.120, 23.895], ["M9", 279.120, 27.895], ["M9", 279.120, 31.895], ["M9", 279.120, 35.895], ["M9", 280.240, 19.895], ["M9", 280.240, 23.895], ["M9", 280.240, 27.895], ["M9", 280.240, 31.895], ["M9", 280.240, 35.895], ["M9", 281.360, 19.895], ["M9", 281.360, 23.895], ["M9", 281.360, 27.895], ["M9", 281.360, 31.895], ["M9", 281.360, 35.895], ["M9", 282.480, 19.895], ["M9", 282.480, 23.895], ["M9", 282.480, 27.895], ["M9", 282.480, 31.895], ["M9", 282.480, 35.895], ["M9", 283.600, 19.895], ["M9", 283.600, 23.895], ["M9", 283.600, 27.895], ["M9", 283.600, 31.895], ["M9", 283.600, 35.895], ["M9", 284.720, 19.895], ["M9", 284.720, 23.895], ["M9", 284.720, 27.895], ["M9", 284.720, 31.895], ["M9", 284.720, 35.895], ["M9", 285.840, 19.895], ["M9", 285.840, 23.895], ["M9", 285.840, 27.895], ["M9", 285.840, 31.895], ["M9", 285.840, 35.895], ["M9", 286.960, 19.895], ["M9", 286.960, 23.895], ["M9", 286.960, 27.895], ["M9", 286.960, 31.895], ["M9", 286.960, 35.895], ["M9", 288.080, 19.895], ["M9", 288.080, 23.895], ["M9", 288.080, 27.895], ["M9", 288.080, 31.895], ["M9", 288.080, 35.895], ["M9", 273.520, 119.895], ["M9", 273.520, 123.895], ["M9", 273.520, 127.895], ["M9", 273.520, 131.895], ["M9", 273.520, 135.895], ["M9", 274.640, 119.895], ["M9", 274.640, 123.895], ["M9", 274.640, 127.895], ["M9", 274.640, 131.895], ["M9", 274.640, 135.895], ["M9", 275.760, 119.895], ["M9", 275.760, 123.895], ["M9", 275.760, 127.895], ["M9", 275.760, 131.895], ["M9", 275.760, 135.895], ["M9", 276.880, 119.895], ["M9", 276.880, 123.895], ["M9", 276.880, 127.895], ["M9", 276.880, 131.895], ["M9", 276.880, 135.895], ["M9", 278.000, 119.895], ["M9", 278.000, 123.895], ["M9", 278.000, 127.895], ["M9", 278.000, 131.895], ["M9", 278.000, 135.895], ["M9", 279.120, 119.895], ["M9", 279.120, 123.895], ["M9", 279.120, 127.895], ["M9", 279.120, 131.895], ["M9", 279.120, 135.895], ["M9", 280.240, 119.895], ["M9", 280.240, 123.895], ["M9", 280.240, 127.895], ["M9", 280.240, 131.895], ["M9", 280.240, 135.895], ["M9", 281.360, 119.895], ["M9", 281.360, 123.895], ["M9", 281.360, 127.895], ["M9", 281.360, 131.895], ["M9", 281.360, 135.895], ["M9", 282.480, 119.895], ["M9", 282.480, 123.895], ["M9", 282.480, 127.895], ["M9", 282.480, 131.895], ["M9", 282.480, 135.895], ["M9", 283.600, 119.895], ["M9", 283.600, 123.895], ["M9", 283.600, 127.895], ["M9", 283.600, 131.895], ["M9", 283.600, 135.895], ["M9", 284.720, 119.895], ["M9", 284.720, 123.895], ["M9", 284.720, 127.895], ["M9", 284.720, 131.895], ["M9", 284.720, 135.895], ["M9", 285.840, 119.895], ["M9", 285.840, 123.895], ["M9", 285.840, 127.895], ["M9", 285.840, 131.895], ["M9", 285.840, 135.895], ["M9", 286.960, 119.895], ["M9", 286.960, 123.895], ["M9", 286.960, 127.895], ["M9", 286.960, 131.895], ["M9", 286.960, 135.895], ["M9", 288.080, 119.895], ["M9", 288.080, 123.895], ["M9", 288.080, 127.895], ["M9", 288.080, 131.895], ["M9", 288.080, 135.895]]

# Lockup latches that the stitching step puts where a chain changes clock
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches hold a scan bit through the high phase where a chain passes between core_clk and ring_clk"

# Spare cells
# The ECO uses 71 of the 700 spare_* cells, which the specification lists by name. The 629 left keep
# every input on their cluster's TIELO and their outputs open, for later metal-only changes; the grade's
# run found no fault in such cells, so none is listed here. The tag inverters whose delay register a NOR2
# spare now drives keep their input and drive no load.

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
