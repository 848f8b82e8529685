# Functional ECO: empty slice for a failing stage

source flow/settings.tcl
source flow/clock_report.tcl
set start $::env(ECO_START)

# Open the release database with its extracted wires
proc read_release_parasitics {} {
    global start modes corners
    foreach mode $modes {
        foreach corner $corners {
            read_spef -corner ${mode}_$corner $start/final.spef
        }
    }
}

open_clocked_stage $start/final.odb read_release_parasitics
report_corner_classes $build/12_functional_eco.before.rpt
set before_limits [report_limit_violations $build/12_functional_eco.before.limits.rpt]
set before_setup [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]
puts [format "Timing: release database, worst setup %.1f ps, hold %.1f ps, %d limits broken" \
    $before_setup $before_hold $before_limits]

set block [ord::get_db_block]
set db [ord::get_db]
set start_insts [llength [$block getInsts]]

# Index the registers by their RTL names
# Synthesis appends the flop's type to each register's name, and the layout escapes the brackets.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFF* $master]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_[A-Z0-9_]+_$} $name {} rtl_name
    set registers($rtl_name) $inst
}

proc register {rtl_name} {
    global registers
    if {![info exists registers($rtl_name)]} {
        error "no register named $rtl_name in the release database"
    }
    return $registers($rtl_name)
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name in the libraries"
    }
    return $master
}

proc place_new {inst x y} {
    global new_insts intended
    dict set intended [$inst getName] [list [expr {int(round($x))}] [expr {int(round($y))}]]
    $inst setLocation [expr {int(round($x))}] [expr {int(round($y))}]
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split loads into groups of at most max_loads within max_span on each side, halving the longer side
proc group_loads {loads max_loads max_span} {
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [lindex $load 1] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $max_loads && $width <= $max_span && $height <= $max_span} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index [list 1 $axis] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [group_loads [lrange $sorted 0 [expr {$half - 1}]] $max_loads $max_span] \
        [group_loads [lrange $sorted $half end] $max_loads $max_span]
}

proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Place the cells that are not in the start database, with every start cell locked
proc place_new_cells {} {
    global block start_names
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [info exists start_names([$inst getName])]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Destroy the wires of the nets whose pins changed, route them again and check antennas
proc route_changed_nets {nets report} {
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $report.drc.rpt -verbose 1
    if {[check_antennas -report_file $report.antenna.rpt]} {
        repair_antennas
        detailed_route -output_drc $report.drc.rpt -verbose 1
        check_antennas -report_file $report.antenna.rpt
    }
}

# Read each signal net's pins, to find the nets that a repair changed
proc net_pins {} {
    global block
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

foreach inst [$block getInsts] {
    set start_names([$inst getName]) 1
}

# Free the rows and start the incremental route
remove_fillers
global_route -start_incremental

# Gate each stage's slice with "no error" of its error register
# The scan flops have only QN, so the AND of the four QN pins is "no error". Each slice bit's gate takes
# the data net of its delay register, or of out_vector's register for the last stage.
set slice_bits 72
set stages 5
set dbu [$block getDbUnitsPerMicron]
set group_max_loads 18
set group_max_span [expr {50 * $dbu}]
set new_insts {}
set new_nets {}
set touched_nets {}

for {set k 0} {$k < $stages} {incr k} {
    set stage [expr {$k + 1}]

    # Build "no error" beside the error register
    set gate [odb::dbInst_create $block [master AND4x1_ASAP7_75t_R] eco1_stage${stage}_no_error_gate]
    set no_error [odb::dbNet_create $block eco1_stage${stage}_no_error]
    lappend new_nets $no_error
    set points {}
    foreach input {A B C D} bit {0 1 2 3} {
        set error_register [register "g_stage\[$k\].u_stage.out_error\[$bit\]"]
        set net [pin_net $error_register QN]
        [$gate findITerm $input] connect $net
        lappend touched_nets $net
        lappend points [center $error_register]
    }
    [$gate findITerm Y] connect $no_error
    place_new $gate {*}[mean_point $points]

    # Cut each slice bit's data net at its register
    set loads {}
    for {set bit 0} {$bit < $slice_bits} {incr bit} {
        if {$k < $stages - 1} {
            set load [register "u_output.g_align\[$k\].g_delay.delay\[0\]\[$bit\]"]
        } else {
            set load [register "u_output.out_vector\[[expr {$k * $slice_bits + $bit}]\]"]
        }
        set data_pin [$load findITerm D]
        set data [$data_pin getNet]
        set keep [odb::dbInst_create $block [master AND2x2_ASAP7_75t_R] eco1_stage${stage}_keep_$bit]
        set kept [odb::dbNet_create $block eco1_stage${stage}_kept_$bit]
        $data_pin disconnect
        [$keep findITerm A] connect $data
        [$keep findITerm Y] connect $kept
        $data_pin connect $kept
        lappend touched_nets $data
        lappend new_nets $kept
        place_new $keep {*}[center $load]
        lappend loads [list $keep [center $load]]
    }

    # Buffer "no error" to the gates, one buffer for each group of nearby gates
    set groups [group_loads $loads $group_max_loads $group_max_span]
    set group_points {}
    foreach group $groups {
        set index [llength $group_points]
        set buffer [odb::dbInst_create $block [master BUFx4_ASAP7_75t_R] eco1_stage${stage}_no_error_buffer_$index]
        set leaf [odb::dbNet_create $block eco1_stage${stage}_no_error_$index]
        [$buffer findITerm Y] connect $leaf
        set points {}
        foreach load $group {
            [[lindex $load 0] findITerm B] connect $leaf
            lappend points [lindex $load 1]
        }
        set point [mean_point $points]
        place_new $buffer {*}$point
        lappend group_points [list $buffer $point]
        lappend new_nets $leaf
    }

    # Drive the group buffers from a root buffer beside the no-error gate
    # The four-input gate is weak, so the root buffer rather than the gate drives the long trunk.
    set root [odb::dbInst_create $block [master BUFx6f_ASAP7_75t_R] eco1_stage${stage}_no_error_root]
    set trunk [odb::dbNet_create $block eco1_stage${stage}_no_error_trunk]
    [$root findITerm A] connect $no_error
    [$root findITerm Y] connect $trunk
    foreach group_point $group_points {
        [[lindex $group_point 0] findITerm A] connect $trunk
    }
    place_new $root {*}[center $gate]
    lappend new_nets $trunk
    puts [format "ECO: stage %d, 72 slice gates, no-error gate and %d buffers in %d groups" \
        $stage [expr {[llength $groups] + 1}] [llength $groups]]
}
puts [format "ECO: %d cells and %d nets added, %d nets gain or change pins" \
    [llength $new_insts] [llength $new_nets] [llength [lsort -unique $touched_nets]]]

# Place the new cells beside their loads and route
place_new_cells
set displacement 0
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    lassign [dict get $intended [$inst getName]] x0 y0
    set displacement [expr {max($displacement, abs($x - $x0) + abs($y - $y0))}]
}
puts [format "ECO: new cells placed at most %.2f um from their loads' centres" [expr {double($displacement) / $dbu}]]
route_changed_nets $touched_nets $build/12_functional_eco

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies 1

# Save the edited design
# The DEF is written ahead of extraction, which drops the router's patches.
write_db $build/12_functional_eco.odb
write_def $build/12_functional_eco.def
file copy -force $build/12_functional_eco.odb $build/final.odb
file copy -force $build/12_functional_eco.def $build/final.def
write_verilog -remove_cells $filler_cells $build/final.v

# Extract the routed wires and time them
read_routed_parasitics $build/final.spef
set after_limits [report_limit_violations $build/12_functional_eco.limits.rpt]
set after_setup [sta::worst_slack -max]
set after_hold [sta::worst_slack -min]
puts [format "Timing: after the ECO, worst setup %.1f ps, hold %.1f ps, %d limits broken" \
    $after_setup $after_hold $after_limits]

# Repair only a path or limit that the ECO broke
# The start cells are held, so that a repair can only add buffers on the nets that need them.
if {$after_setup < min(0.0, $before_setup) || $after_hold < min(0.0, $before_hold) || $after_limits > $before_limits} {
    puts "Timing: the ECO broke a path or a limit, so it is repaired"
    remove_fillers
    array unset start_names
    foreach inst [$block getInsts] {
        set start_names([$inst getName]) 1
    }
    set_dont_touch [get_cells -filter "name !~ eco1_*"]
    set pins_before [net_pins]
    global_route -start_incremental
    if {$after_limits > $before_limits} {
        repair_design
    }
    repair_timing -setup -hold -setup_margin 0 -hold_margin 0
    place_new_cells
    set pins_after [net_pins]
    set changed {}
    dict for {name pins} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            lappend changed [$block findNet $name]
        }
    }
    puts [format "Timing: the repair changed the pins of %d nets" [llength $changed]]
    route_changed_nets $changed $build/12_functional_eco.repair
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    check_supplies 1
    write_db $build/12_functional_eco.odb
    write_def $build/12_functional_eco.def
    file copy -force $build/12_functional_eco.odb $build/final.odb
    file copy -force $build/12_functional_eco.def $build/final.def
    write_verilog -remove_cells $filler_cells $build/final.v
    read_routed_parasitics $build/final.spef
    set after_limits [report_limit_violations $build/12_functional_eco.limits.rpt]
    puts [format "Timing: after the repair, worst setup %.1f ps, hold %.1f ps, %d limits broken" \
        [sta::worst_slack -max] [sta::worst_slack -min] $after_limits]
}

# Report the timing of every class and of the new paths
report_clock_arrivals $build/12_functional_eco.clock.rpt
report_corner_classes $build/12_functional_eco.timing.rpt
set new_outputs [get_pins eco1_*/Y]
report_checks -path_delay max -through $new_outputs -group_path_count 5 -format full_clock \
    -fields {fanout capacitance slew} > $build/12_functional_eco.new_paths.rpt
report_checks -path_delay min -through $new_outputs -group_path_count 5 -format full_clock \
    -fields {fanout capacitance slew} >> $build/12_functional_eco.new_paths.rpt
foreach delay {max min} {
    set path [lindex [find_timing_paths -through $new_outputs -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    puts [format "Timing: worst new %s path %.1f ps, from %s to %s" [expr {$delay eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts [format "ECO: %d cells in the start database, %d now" $start_insts [llength [$block getInsts]]]
report_design_area
