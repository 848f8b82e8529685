# Flow guards

# Read constraints and fail on any name that matches nothing
proc read_constraints {files} {
    foreach file $files {
        read_constraints_file $file
    }
}

proc read_constraints_file {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    set ::unmatched_names {}
    foreach query $queries {
        rename ::$query ::plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            if {[llength $args] == 1 && ![string match -* [lindex $args 0]]} {
                foreach pattern [lindex $args 0] {
                    if {![llength [::plain_QUERY -quiet $pattern]]} {
                        lappend ::unmatched_names "QUERY $pattern"
                    }
                }
            }
            uplevel 1 [list ::plain_QUERY {*}$args]
        }]
    }
    try {
        read_sdc $file
    } finally {
        foreach query $queries {
            rename ::$query {}
            rename ::plain_$query ::$query
        }
    }
    if {[llength $::unmatched_names]} {
        error "$file: names that match nothing: [join $::unmatched_names {, }]"
    }
}

# Fail on untimed endpoints and other gaps in the constraints
proc check_constrained {report} {
    check_setup -verbose > $report
    set file [open $report]
    set text [read $file]
    close $file
    set warnings [regexp -all -inline -line {^Warning: .*$} $text]
    foreach warning $warnings {
        puts "Constraints: $warning"
    }
    if {[llength $warnings]} {
        error "the constraints leave gaps, listed in $report"
    }
    puts "Constraints: every endpoint is timed"
}

# Fail on a macro that is loose, off the grid, outside the core or overlapping another
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach fault $faults {
        puts "Macros: $fault"
    }
    if {[llength $faults]} {
        error "[llength $faults] macro faults"
    }
    puts "Macros: [expr {[llength $boxes] / 2}] macros fixed, on the grid and apart"
}

# Fail on a supply pin off its net or a grid that falls apart
proc check_supplies {placed} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                if {$open < 20} {
                    puts "Supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are not connected"
    }
    foreach net {VDD VSS} {
        if {$placed} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
    puts "Supplies: every supply pin is on its net and the grid is whole"
}
