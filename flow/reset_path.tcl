# Capture-mode reset path

source flow/settings.tcl
set stage [expr {[info exists ::env(RESET_STAGE)] ? $::env(RESET_STAGE) : "final"}]
set report_file $build/reset_path_$stage.rpt

# Read the slow corner and the stage
read_libraries
read_db $build/$stage.odb
set_layout_parasitics

# Time the built tree with the extracted wires, or placed wires before routing
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
    set wires "extracted wires"
} else {
    estimate_parasitics -placement
    set wires "placement estimates"
}
set ::clock_tree_built [expr {$stage ni {6_scan_stitch 7_detail_place}}]
read_constraints [mode_sdc capture]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Report the worst path from the reset pin into the memory BIST controller
# With scan_mode high the pin resets the core domain at once, bounded by one core period.
set targets [get_cells -quiet {u_mbist.*}]
if {![llength $targets]} {
    error "no u_mbist registers in $stage"
}
set path [lindex [find_timing_paths -from [get_ports core_rst_n] -to $targets -path_delay max -sort_by_slack] 0]
if {$path eq ""} {
    error "no timed path from core_rst_n to u_mbist in $stage"
}
set slack [expr {[get_property $path slack]}]
set arrival [expr {[get_property $path arrival]}]
set endpoint [get_full_name [get_property $path endpoint]]

# Measure the distance that the path covers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set length 0.0
set previous ""
set cells 0
foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[regexp {^(.*)/[^/]+$} $name -> inst_name]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
    } else {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            continue
        }
        set box [$bterm getBBox]
    }
    set x [expr {double([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$previous ne ""} {
        lassign $previous px py
        set length [expr {$length + abs($x - $px) + abs($y - $py)}]
    }
    if {$previous eq "" || $x != [lindex $previous 0] || $y != [lindex $previous 1]} {
        incr cells
    }
    set previous [list $x $y]
}

set line [format "capture mode at SS, core_rst_n to %s: slack %.1f ps, arrival %.1f ps, %d places, %.0f um of distance, %s" \
    $endpoint $slack $arrival $cells $length $wires]
puts "Reset: $line"
set report [open $report_file w]
puts $report "Reset path of $stage: $line"
close $report
report_checks -from [get_ports core_rst_n] -to $targets -path_delay max -fields {fanout cap slew} -digits 1 >> $report_file
