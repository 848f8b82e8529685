# Clock trees

source flow/settings.tcl
source flow/clock_report.tcl
source flow/path_classes.tcl

read_scene_libraries
read_db $build/7_detail_place.odb
read_mode_constraints
set_layout_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the ports
# Sign-off wants a buffer of its own at every port that switches in some mode.
estimate_parasitics -placement
buffer_ports
detailed_placement

# Take the macros off the core clock
# The tree builder would give them a tree of their own. They are hung on the register tree below instead.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        [$inst findITerm clk] disconnect
    }
}

# Build the trees
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_skew_limit
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# List the core tree's drivers with their place and arrival
# Only buffers that pass the rising edge upright are kept, and each driver's arrival is the mean of
# its early and late arrival at the slow corner, as for the registers.
proc tree_drivers {port} {
    global dbu
    set block [ord::get_db_block]
    set drivers {}
    set nets [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master]} {
                continue
            }
            set output ""
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} {
                    set output $other
                }
            }
            set out_net [$output getNet]
            if {$output eq "" || $out_net eq "NULL"} {
                continue
            }
            set parity [expr {$inverted ^ [string match INV* $master]}]
            lappend nets [list $out_net $parity]
            if {!$parity} {
                set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
                lassign [$inst getLocation] x y
                lappend drivers [list $out_net [pin_arrival $pin func_SS] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            }
        }
    }
    return $drivers
}

# Fit the branch delay to what the built branches measured
# A branch of n buffers over d microns is taken as c0 + c1 n + c2 d + c3 d^2 / (n - 1), the last term
# for the wire between buffers. Until enough branches are measured the values are the kit's rough ones.
proc fit_branch_model {samples} {
    if {[llength $samples] < 8} {
        return {15.0 28.0 0.1 0.0016}
    }
    for {set i 0} {$i < 4} {incr i} {
        for {set j 0} {$j < 5} {incr j} {
            set normal($i,$j) 0.0
        }
    }
    foreach sample $samples {
        lassign $sample count distance delay
        set terms [list 1.0 $count $distance [expr {$distance * $distance / ($count - 1)}] $delay]
        for {set i 0} {$i < 4} {incr i} {
            for {set j 0} {$j < 5} {incr j} {
                set normal($i,$j) [expr {$normal($i,$j) + [lindex $terms $i] * [lindex $terms $j]}]
            }
        }
    }
    for {set i 0} {$i < 4} {incr i} {
        set pivot $normal($i,$i)
        if {abs($pivot) < 1e-9} {
            return {15.0 28.0 0.1 0.0016}
        }
        for {set j $i} {$j < 5} {incr j} {
            set normal($i,$j) [expr {$normal($i,$j) / $pivot}]
        }
        for {set k 0} {$k < 4} {incr k} {
            if {$k != $i} {
                set factor $normal($k,$i)
                for {set j $i} {$j < 5} {incr j} {
                    set normal($k,$j) [expr {$normal($k,$j) - $factor * $normal($i,$j)}]
                }
            }
        }
    }
    list $normal(0,4) $normal(1,4) $normal(2,4) $normal(3,4)
}

# Pick a driver and a buffer count for a macro's branch
# Far drivers and long chains cost a little, so the nearest fit wins.
proc pick_branch {drivers target x y model} {
    lassign $model c0 c1 c2 c3
    set best {}
    set best_cost inf
    foreach driver $drivers {
        lassign $driver net arrival driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance > 150.0} {
            continue
        }
        for {set count 2} {$count <= 6} {incr count} {
            set delay [expr {$c0 + $c1 * $count + $c2 * $distance + $c3 * $distance * $distance / ($count - 1)}]
            set cost [expr {abs($arrival + $delay - $target) + 0.05 * $distance + 2.0 * $count}]
            if {$cost < $best_cost} {
                set best [list $driver $count $distance]
                set best_cost $cost
            }
        }
    }
    return $best
}

# Build a chain of buffers from a tree net to a macro clock pin
# The first buffer stands beside the pin and the last beside the driver, so the tree net carries no
# more than one buffer's input and a short wire.
proc build_branch {inst driver count name} {
    global macro_clock_buffer dbu
    lassign $driver net arrival driver_x driver_y
    set box [[$inst findITerm clk] getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2.0 / $dbu - 3.0}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    [$inst findITerm clk] connect $net
    set load [get_pins [$inst getName]/clk]
    set buffers {}
    for {set k 0} {$k < $count} {incr k} {
        set share [expr {double($k) / ($count - 1)}]
        set location [list [expr {$x + $share * ($driver_x - $x)}] [expr {$y + $share * ($driver_y - $y)}]]
        set buffer [get_name [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $load -location $location \
            -buffer_name ${name}_$k -net_name ${name}_$k]]
        lappend buffers $buffer
        set load [get_pins $buffer/A]
    }
    return $buffers
}

proc remove_branch {buffers} {
    set block [ord::get_db_block]
    foreach name $buffers {
        set inst [$block findInst $name]
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Hang the macros on the register tree
# Each macro clock pin gets a chain of buffers of its own, fed from a tree driver early enough that the
# pin lies the lead ahead of the registers' mean. A branch that misses the aim by over 6 ps is built again
# from the driver and count that the measured branches point to, and each macro keeps its best branch.
set register_mean [register_mean_arrival core_clk func_SS]
set target [expr {$register_mean - $macro_clock_lead}]
set drivers [tree_drivers core_clk]
puts [format "Clock: registers of core_clk at %.1f ps on average at SS, %d tree drivers" $register_mean [llength $drivers]]
set samples {}
set model [fit_branch_model $samples]
set branches {}
foreach inst $macros {
    set box [[$inst findITerm clk] getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lassign [pick_branch $drivers $target $x $y $model] driver count distance
    set name macro_clock_[llength $branches]
    lappend branches [list $inst $name $x $y $driver $count $distance [build_branch $inst $driver $count $name] inf {}]
}
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set register_mean [register_mean_arrival core_clk func_SS]
    set target [expr {$register_mean - $macro_clock_lead}]
    set measured {}
    set off 0
    foreach branch $branches {
        lassign $branch inst name x y driver count distance buffers best_miss best
        set arrival [pin_arrival [get_pins [$inst getName]/clk] func_SS]
        set miss [expr {$arrival - $target}]
        puts [format "Clock: round %d, %s at %.1f ps, %.1f ps ahead, %d buffers from %.1f ps, %.0f um" \
            $round [$inst getName] $arrival [expr {$register_mean - $arrival}] $count [lindex $driver 1] $distance]
        lappend samples [list $count $distance [expr {$arrival - [lindex $driver 1]}]]
        if {abs($miss) < abs($best_miss)} {
            set best_miss $miss
            set best [list $driver $count $distance]
        }
        if {abs($miss) > 6.0} {
            incr off
        }
        lappend measured [list $inst $name $x $y $driver $count $distance $buffers $best_miss $best $miss]
    }
    if {!$off || $round == 5} {
        break
    }

    # Build the branches that missed again, the model corrected by each one's own miss
    set model [fit_branch_model $samples]
    lassign $model c0 c1 c2 c3
    set branches {}
    foreach branch $measured {
        lassign $branch inst name x y driver count distance buffers best_miss best miss
        if {abs($miss) > 6.0} {
            set predicted [expr {$c0 + $c1 * $count + $c2 * $distance + $c3 * $distance * $distance / ($count - 1)}]
            set residual [expr {$miss + $target - [lindex $driver 1] - $predicted}]
            lassign [pick_branch $drivers [expr {$target - $residual}] $x $y $model] new_driver new_count new_distance
            if {[lindex $new_driver 0] ne [lindex $driver 0] || $new_count != $count} {
                remove_branch $buffers
                set buffers [build_branch $inst $new_driver $new_count ${name}_$round]
                set driver $new_driver
                set count $new_count
                set distance $new_distance
            }
        }
        lappend branches [list $inst $name $x $y $driver $count $distance $buffers $best_miss $best]
    }
}

# Go back to each macro's best branch
set branches {}
foreach branch $measured {
    lassign $branch inst name x y driver count distance buffers best_miss best miss
    if {abs($miss) > abs($best_miss) + 2.0} {
        remove_branch $buffers
        lassign $best driver count distance
        set buffers [build_branch $inst $driver $count ${name}_best]
    }
    lappend branches [list $inst $name $x $y $driver $count $distance $buffers]
}
puts [format "Clock: branch model %.1f ps + %.1f ps a buffer + %.3f ps/um + %.5f ps/um2" {*}$model]
detailed_placement
foreach branch $branches {
    foreach buffer [lindex $branch 7] {
        set_dont_touch [get_cells $buffer]
    }
}

# Time the ports from the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_mode_constraints
estimate_parasitics -placement
report_clock_arrivals $build/8_cts.clock.rpt
report_corner_classes $build/8_cts.before_repair.rpt

# Repair setup and hold in both modes at both corners
if {$slvt_after_tree} {
    unset_dont_use *_SL
}
repair_design -case_ports
repair_timing -setup -hold -setup_margin 0 -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_arrivals $build/8_cts.clock.rpt
report_corner_classes $build/8_cts.timing.rpt
report_path_class_table $build/8_cts.classes.rpt "clock tree, func at SS" func_SS
report_design_area

write_db $build/8_cts.odb
write_def $build/8_cts.def
