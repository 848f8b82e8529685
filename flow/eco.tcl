# Timing ECO on the routed design

source flow/settings.tcl
source flow/clock_report.tcl
source flow/path_classes.tcl
open_clocked_stage $build/10_detail_route.odb [list read_routed_parasitics $build/11_eco.before.spef]
report_corner_classes $build/11_eco.before.rpt

set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set limits [report_limit_violations $build/11_eco.before.limits.rpt]
puts [format "Timing: routed design before the ECO, worst setup %.1f ps, hold %.1f ps, %d limits broken" \
    $setup_slack $hold_slack $limits]

# Check the scan enable tree with scan_en free
# Every mode holds scan_en by case analysis, so the flow times no slew on its tree, where sign-off does. On
# the 1.3 GHz grade's first signed-off layout a repair buffer drove 16 SE pins at 368 ps against 320 ps.
set enable_slew_levels {gien_prs_s6_fast}
set enable_limits 0
if {$::env(LEVEL) in $enable_slew_levels} {
    set_mode func
    unset_case_analysis [get_ports scan_en]
    set enable_limits [report_limit_violations $build/11_eco.enable_limits.rpt]
    set_case_analysis 0 [get_ports scan_en]
    puts "Timing: $enable_limits limits broken with scan_en free in the functional mode"
}

# Find ports that meet logic with no buffer
# A repair after the tree stage can take out the buffer that a port was given.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer_cell BUFx3_ASAP7_75t_L
set bare_ports {}
foreach bterm [$block getBTerms] {
    if {[port_buffer $bterm] eq ""} {
        lappend bare_ports $bterm
    }
}
puts "Ports: [llength $bare_ports] ports meet logic with no buffer of their own"

# Repair hold below a small margin too, since the flow's extraction read hold at FF about a picosecond
# better than sign-off did.
if {$setup_slack < 0.0 || $hold_slack < $eco_hold_margin || $limits || $enable_limits || [llength $bare_ports]} {
    # Repair the failing ends and limits between the rows' fillers
    remove_fillers
    global_route -start_incremental

    # Give each bare input port a buffer beside its pin, ahead of its loads
    set index 0
    foreach bterm $bare_ports {
        if {[$bterm getIoType] ne "INPUT"} {
            error "output port [$bterm getName] meets logic with no buffer, which the ECO stage does not mend"
        }
        set loads {}
        foreach iterm [[$bterm getNet] getITerms] {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        set box [$bterm getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
        set buffer [get_name [insert_buffer -buffer_cell $port_buffer_cell -load_pins $loads -location [list $x $y] \
            -buffer_name port_buffer_$index -net_name port_net_$index]]
        [$block findInst $buffer] setDoNotTouch 1
        puts "Ports: [$bterm getName] now drives $buffer at ([format %.2f $x], [format %.2f $y]) um"
        incr index
    }
    if {$limits} {
        repair_design -case_ports
    }
    if {$enable_limits} {
        set_mode func
        unset_case_analysis [get_ports scan_en]
        repair_design -slew_margin $route_slew_margin
        set_case_analysis 0 [get_ports scan_en]
    }
    # Leave timing alone when only limits broke, since the repair pads every narrowly met hold end
    if {$setup_slack < 0.0 || $hold_slack < $eco_hold_margin} {
        repair_timing -setup -hold -setup_margin 0 -hold_margin $eco_hold_margin
    }
    detailed_placement
    check_placement -verbose

    # Route the touched nets
    global_route -end_incremental
    detailed_route -output_drc $build/11_eco.drc.rpt -verbose 1
    if {[check_antennas -report_file $build/11_eco.antenna.rpt]} {
        repair_antennas
        detailed_route -output_drc $build/11_eco.drc.rpt -verbose 1
        check_antennas -report_file $build/11_eco.antenna.rpt
    }
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    check_supplies 1
} else {
    puts "Timing: every end meets setup, hold with its margin and every limit, so the ECO changes nothing"
}

check_port_buffers

# Save the final design
# The DEF is written ahead of extraction, which drops the router's patches.
write_db $build/11_eco.odb
write_def $build/11_eco.def
file copy -force $build/11_eco.odb $build/final.odb
file copy -force $build/11_eco.def $build/final.def
write_verilog -remove_cells $filler_cells $build/final.v

# Report timing on extracted wires
read_routed_parasitics $build/final.spef
report_limit_violations $build/11_eco.limits.rpt
if {$::env(LEVEL) in $enable_slew_levels} {
    set_mode func
    unset_case_analysis [get_ports scan_en]
    set enable_limits [report_limit_violations $build/11_eco.enable_limits.rpt]
    set_case_analysis 0 [get_ports scan_en]
    puts "Timing: $enable_limits limits broken with scan_en free in the functional mode, final"
}
report_clock_arrivals $build/11_eco.clock.rpt
report_corner_classes $build/11_eco.timing.rpt
report_path_class_table $build/11_eco.classes.rpt "final, extracted, func at SS" func_SS
report_design_area
