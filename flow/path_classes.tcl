# Setup slack by class of path

set path_class_window 200.0
# Paths below this slack count as failing, with their logic cells; a budget may count a margin above zero.
set path_class_limit [expr {[info exists ::env(CLASS_LIMIT)] ? $::env(CLASS_LIMIT) : 0.0}]
set path_class_names {
    length    "register to register through the length subtract, room cap and short compare"
    read      "macro read data into the index adders and the key and length selects"
    macro_in  "next state and lookup enable to the next stage's macro pins"
    select    "field select from a registered index"
    gate      "window bus into the input register's clock gate"
    input     "other input ports"
    output    "output ports"
    reset     "reset pins"
    crossing  "ring crossings"
    other     "other register to register paths"
}

# The class of one path from the names at its ends
proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_port [expr {[string first / $start_name] < 0}]
    set end_port [expr {[string first / $end_name] < 0}]
    set start_cell [expr {$start_port ? "" : [get_cells -of_objects $start]}]
    set end_cell [expr {$end_port ? "" : [get_cells -of_objects $end]}]
    set start_clock [get_property [get_property $path startpoint_clock] full_name]
    set end_clock [get_property [get_property $path endpoint_clock] full_name]
    if {$start_port && [string match *rst_n $start_name]} {
        return reset
    }
    if {$end_port} {
        return output
    }
    if {$start_port} {
        if {[string match ICG* [get_property $end_cell ref_name]]} {
            return gate
        }
        return input
    }
    if {$start_clock ne $end_clock} {
        return crossing
    }
    if {[string match fakeram_* [get_property $start_cell ref_name]]} {
        return read
    }
    if {[string match fakeram_* [get_property $end_cell ref_name]]} {
        return macro_in
    }
    if {[string match *a_field_index* $start_name]} {
        return select
    }
    if {[string match *u_stage.out_* $start_name] && [string match *u_stage.a_* $end_name]} {
        return length
    }
    return other
}

# Write the table of classes, at one scene if given
# Each endpoint within the window goes to one class by the names at its ends. Its worst path's logic cells are
# counted by Vt when it falls below the limit.
proc report_path_class_table {file title {scene {}}} {
    global path_class_names path_class_window path_class_limit
    set scene_args {}
    if {$scene ne ""} {
        set scene_args [list -scenes $scene]
    }
    set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $path_class_window -sort_by_slack {*}$scene_args]
    foreach {class name} $path_class_names {
        set worst($class) ""
        set example($class) ""
        set failing($class) 0
        set ends($class) 0
    }
    foreach path $paths {
        set class [path_class $path]
        set slack [get_property $path slack]
        incr ends($class)
        if {$worst($class) eq "" || $slack < $worst($class)} {
            set worst($class) $slack
            set example($class) "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
        if {$slack >= $path_class_limit} {
            continue
        }
        incr failing($class)
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[string first / [get_full_name $pin]] < 0} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_sequential] || [get_property $cell is_macro]} {
                continue
            }
            if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
                dict set ::path_class_cells($class,$vt) [get_full_name $cell] 1
            }
        }
    }
    set report [open $file w]
    puts $report "$title: endpoints within $path_class_window ps of failing, by class; failing below $path_class_limit ps"
    puts $report [format "%-9s %9s %7s %7s %7s %7s %7s  %s" Class "Worst ps" Ends Failing "RVT" "LVT" "SLVT" "Worst path"]
    foreach {class name} $path_class_names {
        foreach vt {R L SL} {
            set count($vt) [expr {[info exists ::path_class_cells($class,$vt)] ? [dict size $::path_class_cells($class,$vt)] : 0}]
        }
        set line [format "%-9s %9s %7d %7d %7d %7d %7d  %s" $class \
            [expr {$worst($class) eq "" ? "-" : [format %.1f $worst($class)]}] $ends($class) $failing($class) \
            $count(R) $count(L) $count(SL) $example($class)]
        puts $report $line
        puts "Classes: $title $line"
    }
    puts $report ""
    close $report
    array unset ::path_class_cells
}
