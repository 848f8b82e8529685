# Timing and Vt reports of a placed stage

# Report the worst setup paths of each class
proc report_path_classes {file} {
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
    set offsets [get_cells {*u_stage.out_offset*}]
    set outputs [get_ports {out_* ring_out_* tap_tdo}]
    set inputs [get_ports {in_* ring_in_* tap_tms tap_tdi}]

    set classes [list \
        "cycle A, macro read data to the stage registers" [list -from $read_pins] \
        "cycle B, registers to the next stage's address pins" [list -to $address_pins] \
        "cycle B, registers to the macros' other pins" [list -to $other_pins] \
        "cycle B, next offset" [list -to $offsets] \
        "input ports" [list -from $inputs] \
        "output ports" [list -to $outputs] \
        "all paths" {}]
    set report [open $file w]
    foreach {title options} $classes {
        set path [lindex [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            puts $report "$title: no path"
            continue
        }
        set slack [get_property $path slack]
        set line [format "%-54s slack %8.1f ps  %s -> %s" $title $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts $report $line
        puts "Timing: $line"
    }
    close $report
    foreach {title options} $classes {
        report_checks {*}$options -path_delay max -group_path_count 3 -sort_by_slack -format full -fields {fanout capacitance} >> $file
    }
}

# Report the Vt mix of the cycle A cones against the rest
proc report_vt_mix {file} {
    set macros [get_cells -filter "ref_name =~ fakeram_*"]
    set cone {}
    foreach cell [get_fanout -from [get_pins -of_objects $macros -filter "direction == output"] -only_cells] {
        set name [get_full_name $cell]
        if {$name ne "" && ![get_property $cell is_sequential] && ![get_property $cell is_macro]} {
            dict set cone $name 1
        }
    }
    foreach part {cone rest} {
        foreach vt {R L SL} {
            set count($part,$vt) 0
        }
    }
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        if {![regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
            continue
        }
        set part [expr {[dict exists $cone $name] ? "cone" : "rest"}]
        incr count($part,$vt)
    }
    set report [open $file w]
    foreach part {cone rest} title {"cycle A cones" "other cells"} {
        set total [expr {$count($part,R) + $count($part,L) + $count($part,SL)}]
        set line [format "%-14s %6d cells: RVT %5.1f%%, LVT %5.1f%%, SLVT %5.1f%%" $title $total \
            [expr {100.0 * $count($part,R) / max(1, $total)}] [expr {100.0 * $count($part,L) / max(1, $total)}] \
            [expr {100.0 * $count($part,SL) / max(1, $total)}]]
        puts $report $line
        puts "Timing: $line"
    }
    close $report
}
