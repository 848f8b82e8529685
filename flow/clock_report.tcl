# Clock and corner reports of a stage behind the tree

# Read a pin's rising clock arrival at one corner, the mean of early and late
proc pin_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in $scene"
    }
    expr {($early + $late) / 2.0}
}

# Find the clock pins of a clock's rising registers, leaving out macros and clock gates
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match fakeram_* $master] || [string match ICG* $master]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

proc register_mean_arrival {clock scene} {
    set total 0.0
    set pins [register_clock_pins $clock]
    foreach pin $pins {
        set total [expr {$total + [pin_arrival $pin $scene]}]
    }
    expr {$total / max(1, [llength $pins])}
}

# Find the registers on the paths of a clock's ports
proc port_register_pins {clock inputs outputs} {
    set cells {}
    if {[llength $inputs]} {
        foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
            lappend cells $cell
        }
    }
    if {[llength $outputs]} {
        foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] {
            lappend cells $cell
        }
    }
    set pins {}
    foreach cell $cells {
        if {[string match fakeram_* [get_property $cell ref_name]] || ![get_property $cell is_sequential]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
            if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] >= 0} {
                dict set pins [get_full_name $pin] $pin
            }
        }
    }
    dict values $pins
}

# Report the macros' clock arrival against the registers', and the spread of the port registers
# Both are read in the functional mode.
proc report_clock_arrivals {file} {
    global corners
    set report [open $file w]
    set interfaces {
        core_clk {in_*} {out_*}
        ring_clk {ring_in_*} {ring_out_*}
        tap_tck {tap_tms tap_tdi} {tap_tdo}
    }
    foreach {clock inputs outputs} $interfaces {
        set port_pins [port_register_pins $clock [get_ports $inputs] [get_ports $outputs]]
        foreach corner $corners {
            set arrivals {}
            foreach pin [register_clock_pins $clock] {
                lappend arrivals [pin_arrival $pin func_$corner]
            }
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set worst 0.0
            set worst_pin ""
            foreach pin $port_pins {
                set offset [expr {[pin_arrival $pin func_$corner] - $mean}]
                if {abs($offset) > abs($worst)} {
                    set worst $offset
                    set worst_pin [get_full_name $pin]
                }
            }
            set line [format "%-8s %s registers %5d, arrival %.1f to %.1f ps, mean %.1f ps; %d port registers, farthest %+.1f ps (%s)" \
                $clock $corner [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
                $mean [llength $port_pins] $worst $worst_pin]
            puts $report $line
            puts "Clock: $line"
            set means($clock,$corner) $mean
        }
    }

    foreach cell [get_cells -filter "ref_name =~ fakeram_*"] {
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
        set parts {}
        foreach corner $corners {
            set arrival [pin_arrival $pin func_$corner]
            lappend parts [format "%s %.1f ps, %.1f ps ahead" $corner $arrival [expr {$means(core_clk,$corner) - $arrival}]]
        }
        set line [format "macro %-52s %s" [get_full_name $cell] [join $parts {; }]]
        puts $report $line
        puts "Clock: $line"
    }

    set slew 0.0
    foreach pin [all_registers -clock_pins] {
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    set line [format "largest clock pin slew %.1f ps at the slow corner" $slew]
    puts $report $line
    puts "Clock: $line"
    close $report
}

# Report the worst setup and hold path of each class at each corner
# The classes are those of the functional mode, and each other mode gets one line for all its paths.
proc report_corner_classes {file} {
    global modes corners
    set macros [get_cells -filter "ref_name =~ fakeram_*"]
    set read_pins [get_pins -of_objects $macros -filter "direction == output"]
    set address_pins {}
    set other_pins {}
    foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {[string match addr_in* $name]} {
            lappend address_pins $pin
        } elseif {$name ne "clk"} {
            lappend other_pins $pin
        }
    }
    set classes [list \
        func "cycle A, macro read data" [list -from $read_pins] \
        func "cycle B, next stage's address pins" [list -to $address_pins] \
        func "cycle B, macros' other pins" [list -to $other_pins] \
        func "input ports" [list -from [get_ports {in_* ring_in_* tap_tms tap_tdi}]] \
        func "output ports" [list -to [get_ports {out_* ring_out_* tap_tdo}]] \
        func "all paths" {}]
    foreach mode [lrange $modes 1 end] {
        lappend classes $mode "all paths" {}
    }
    set report [open $file w]
    foreach {mode title options} $classes {
        set fields {}
        foreach delay {max min} {
            foreach corner $corners {
                set path [lindex [find_timing_paths {*}$options -path_delay $delay -scenes ${mode}_$corner \
                    -group_path_count 1 -sort_by_slack] 0]
                lappend fields [expr {$path eq "" ? "     -" : [format %6.1f [get_property $path slack]]}]
            }
        }
        set line [format "%-5s %-36s setup SS %s FF %s, hold SS %s FF %s ps" $mode $title {*}$fields]
        puts $report $line
        puts "Timing: $line"
    }
    set line [format "setup TNS %.1f ps, hold TNS %.1f ps" [sta::total_negative_slack -max] [sta::total_negative_slack -min]]
    puts $report $line
    puts "Timing: $line"
    close $report
    foreach delay {max min} {
        foreach mode $modes {
            foreach corner $corners {
                report_checks -path_delay $delay -scenes ${mode}_$corner -group_path_count 5 -sort_by_slack \
                    -format full_clock -fields {fanout capacitance slew} >> $file
            }
        }
    }
}

# Report the slew, capacitance and fanout limits that fail, and return their count
proc report_limit_violations {file} {
    global modes corners
    set count 0
    set report [open $file w]
    close $report
    foreach mode $modes {
        foreach corner $corners {
            with_output_to_variable text [list report_check_types -scenes ${mode}_$corner -max_slew -max_capacitance \
                -max_fanout -violators]
            set violations [regexp -all {VIOLATED} $text]
            set count [expr {$count + $violations}]
            set report [open $file a]
            puts $report "$mode $corner: $violations violations\n$text"
            close $report
        }
    }
    puts "Limits: $count slew, capacitance and fanout violations over the scenes, listed in $file"
    return $count
}
