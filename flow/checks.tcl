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

# Port buffers
# Sign-off wants a buffer or inverter between every signal port and its logic. buffer_ports skips a port that
# already drives a repair buffer, and a later repair may take that buffer out, so every port's buffer is
# kept from the tree stage on, and each stage after it fails on a port without one.
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return skip
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        return skip
    }
    if {[llength $iterms] != 1} {
        return ""
    }
    set inst [[lindex $iterms 0] getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master] && ![string match INV* $master]} {
        return ""
    }
    return $inst
}

proc keep_port_buffers {} {
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set buffer [port_buffer $bterm]
        if {$buffer ni {"" skip}} {
            $buffer setDoNotTouch 1
            incr kept
        }
    }
    puts "Ports: $kept port buffers kept"
}

proc check_port_buffers {} {
    set missing {}
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set buffer [port_buffer $bterm]
        if {$buffer eq ""} {
            lappend missing [$bterm getName]
        } elseif {$buffer ne "skip"} {
            incr count
        }
    }
    if {[llength $missing]} {
        error "ports that meet logic with no buffer of their own: [join $missing {, }]"
    }
    puts "Ports: each of $count signal ports meets a buffer of its own"
}
