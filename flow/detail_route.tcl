# Detailed route

source flow/settings.tcl
source flow/clock_report.tcl
open_clocked_stage $build/9_global_route.odb {estimate_parasitics -global_routing}

# Route on the tracks
detailed_route -output_drc $build/10_detail_route.drc.rpt -verbose 1

# Check and repair antennas
if {[check_antennas -report_file $build/10_detail_route.antenna.rpt]} {
    repair_antennas
    detailed_route -output_drc $build/10_detail_route.drc.rpt -verbose 1
    check_antennas -report_file $build/10_detail_route.antenna.rpt
}

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies 1

# Save the routed design
# The DEF is written ahead of extraction, which drops the router's patches. The final files are the
# ECO stage's alone.
write_db $build/10_detail_route.odb
write_def $build/10_detail_route.def

# Report timing on extracted wires
read_routed_parasitics $build/10_detail_route.spef
report_limit_violations $build/10_detail_route.limits.rpt
report_clock_arrivals $build/10_detail_route.clock.rpt
report_corner_classes $build/10_detail_route.timing.rpt
report_design_area
