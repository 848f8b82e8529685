# Spare cells

# Find the points of the spare grid that are clear of the macro columns
# A point counts when it lies in the core and more than the grid's clearance beside every macro's halo, so
# that no cluster stands over a column, in the channel between its macros either.
# Each point is its column and row on the whole grid, over the macros too, and its x and y in um.
proc spare_points {} {
    global spare_grid macro_halo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [dict get $spare_grid origin] x0 y0
    lassign [dict get $spare_grid pitch] pitch_x pitch_y
    set rows [dict get $spare_grid rows]
    set reach [expr {$macro_halo + [dict get $spare_grid clearance]}]
    set keep_outs {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keep_outs [list \
                [expr {double([$box xMin]) / $dbu - $reach}] [expr {double([$box yMin]) / $dbu - $reach}] \
                [expr {double([$box xMax]) / $dbu + $reach}] [expr {double([$box yMax]) / $dbu + $reach}]]
        }
    }
    set core [$block getCoreArea]
    set core_left [expr {double([$core xMin]) / $dbu}]
    set core_bottom [expr {double([$core yMin]) / $dbu}]
    set core_right [expr {double([$core xMax]) / $dbu}]
    set core_top [expr {double([$core yMax]) / $dbu}]
    set points {}
    for {set column 0} {$x0 + $column * $pitch_x < $core_right} {incr column} {
        set x [expr {$x0 + $column * $pitch_x}]
        for {set row 0} {$row < $rows && $y0 + $row * $pitch_y < $core_top} {incr row} {
            set y [expr {$y0 + $row * $pitch_y}]
            set clear [expr {$x > $core_left && $y > $core_bottom}]
            foreach box $keep_outs {
                lassign $box left bottom right top
                if {$x > $left && $x < $right} {
                    set clear 0
                }
            }
            if {$clear} {
                lappend points [list $column $row $x $y]
            }
        }
    }
    return $points
}

# Place a cluster of spare cells at each point of the level's spare grid
# The cells are named spare_<column>_<row>_<kind><n>. The cluster's TIELO drives its net
# spare_<column>_<row>_low, which ties every spare input of the cluster; every other output drives a net
# of its own, <instance>_out, and nothing else. The cells stand in two rows about the point, on the
# site grid, for detailed placement to legalize.
proc place_spare_cells {} {
    global spare_grid spare_mix
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set core [$block getCoreArea]

    # Check the mix and the grid
    set cluster_size 0
    set ties 0
    foreach {kind master_name count} $spare_mix {
        if {[$db findMaster $master_name] eq "NULL"} {
            error "spare master $master_name is in no library"
        }
        if {$kind eq "tielo"} {
            set ties $count
        }
        incr cluster_size $count
    }
    if {$ties != 1} {
        error "the spare mix has $ties tielo cells, and needs one to tie the cluster's inputs"
    }
    set points [spare_points]
    set wanted [dict get $spare_grid clusters]
    if {[llength $points] != $wanted} {
        error "the spare grid has [llength $points] points clear of the macros, $wanted wanted"
    }

    set insts {}
    set nets {}
    foreach point $points {
        lassign $point column row x y
        set prefix spare_${column}_${row}

        # Create the cluster's cells
        set cells {}
        foreach {kind master_name count} $spare_mix {
            for {set n 0} {$n < $count} {incr n} {
                lappend cells [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind$n]
            }
        }

        # Tie the inputs to the TIELO and give each other output a net of its own
        set low [odb::dbNet_create $block ${prefix}_low]
        lappend nets $low
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ne "SIGNAL"} {
                    continue
                }
                if {[$mterm getIoType] eq "INPUT" || [$inst getName] eq "${prefix}_tielo0"} {
                    $iterm connect $low
                } else {
                    set out [odb::dbNet_create $block [$inst getName]_out]
                    $iterm connect $out
                    lappend nets $out
                }
            }
        }

        # Stand the cells in two rows about the point
        # Each cell goes to the shorter row; the rows' edges are held to the site and row grid.
        set lines {{} {}}
        set widths {0 0}
        foreach inst $cells {
            set line [expr {[lindex $widths 1] < [lindex $widths 0]}]
            lset lines $line [concat [lindex $lines $line] [list $inst]]
            lset widths $line [expr {[lindex $widths $line] + [[$inst getMaster] getWidth]}]
        }
        set first_row [expr {round(($y * $dbu - [$core yMin]) / double($row_height)) - 1}]
        foreach line {0 1} {
            set left [expr {$x * $dbu - [lindex $widths $line] / 2.0}]
            set left [expr {[$core xMin] + round(($left - [$core xMin]) / double($site_width)) * $site_width}]
            set bottom [expr {[$core yMin] + ($first_row + $line) * $row_height}]
            foreach inst [lindex $lines $line] {
                $inst setLocation $left $bottom
                $inst setPlacementStatus PLACED
                incr left [[$inst getMaster] getWidth]
            }
        }
        set insts [concat $insts $cells]
    }

    # Connect the supplies and keep repair off the spare cells and their nets
    global_connect
    set_dont_touch [get_cells [lmap inst $insts {$inst getName}]]
    set_dont_touch [get_nets [lmap net $nets {$net getName}]]
    lassign [dict get $spare_grid pitch] pitch_x pitch_y
    set rows [dict get $spare_grid rows]
    puts [format "Spares: %d clusters of %d cells, pitch %.3f x %.3f um, %d cells" \
        [llength $points] $cluster_size $pitch_x $pitch_y [llength $insts]]
}
