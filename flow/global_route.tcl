# Global route

source flow/settings.tcl
source flow/clock_report.tcl
source flow/path_classes.tcl
open_clocked_stage $build/8_cts.odb {estimate_parasitics -placement}

# Route on the gcell grid
global_route -congestion_report_file $build/9_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_classes $build/9_global_route.before_repair.rpt

# Repair on the routes' parasitics and route what changed
# Rerouted nets can detour around crowded gcells, so the repair keeps a margin and is timed again on the
# new routes. The scan enable is held by case analysis in every mode, so its tree needs -case_ports, and
# the slew margin covers what extraction adds to its long nets. Each incremental route prints its congestion
# report, so the log holds the overflow that detailed routing gets.
for {set round 0} {$round < 3} {incr round} {
    set limits [report_limit_violations $build/9_global_route.limits.rpt]
    if {[sta::worst_slack -max] >= 0.0 && [sta::worst_slack -min] >= 0.0 && !$limits} {
        break
    }
    global_route -start_incremental
    repair_design -case_ports -slew_margin $route_slew_margin
    repair_timing -setup -hold -setup_margin $route_setup_margin -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental -verbose
    estimate_parasitics -global_routing
    puts [format "Timing: round %d on global routes, worst setup %.1f ps, hold %.1f ps" \
        $round [sta::worst_slack -max] [sta::worst_slack -min]]
}
check_placement -verbose

report_limit_violations $build/9_global_route.limits.rpt
report_clock_arrivals $build/9_global_route.clock.rpt
report_corner_classes $build/9_global_route.timing.rpt
report_path_class_table $build/9_global_route.classes.rpt "global routes, func at SS" func_SS
report_design_area

write_db $build/9_global_route.odb

# Save the routes for the congestion map
write_def $build/9_global_route.def
write_global_route_segments $build/9_global_route.segments
