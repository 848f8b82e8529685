# Gien-PRS plain constraints against the signed-off ones

source flow/settings.tcl
set views $::env(VIEWS_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(VIEW_CORNER)
set plain_sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$views/${mode}_$corner.sdc"}]
set report_file [expr {[info exists ::env(HANDOFF_REPORT)] ? $::env(HANDOFF_REPORT) : "$build/handoff_${mode}_$corner.rpt"}]
set signed_sdc [mode_sdc $mode]
set spef $views/gien_prs.spef
set bar 0.1
file delete $report_file

# Read this corner's libraries alone
set libraries {}
foreach lib $liberty_files {
    set file [string map [list _SS_ _${corner}_] $lib]
    read_liberty $file
    lappend libraries $file
}
read_db $build/final.odb
read_spef $spef
set ::clock_tree_built 1

# Time the signed-off constraints, which source the helper
set_mode signed
define_scene signed -mode signed -liberty $libraries
read_constraints $signed_sdc
set_propagated_clock [all_clocks]

# Take the helper out, so that the plain file must stand alone
if {[info commands at_mean_arrival] eq ""} {
    error "$signed_sdc defines no at_mean_arrival"
}
rename at_mean_arrival {}
rename mean_clock_arrival {}
namespace delete ::clock_arrival

set_mode plain
define_scene plain -mode plain -liberty $libraries
read_constraints $plain_sdc
set_propagated_clock [all_clocks]

# Read the parasitics again, since the constraints set the output loads after them
read_spef $spef

# List each port's budgets as clock, edge and side
proc port_budgets {mode file} {
    write_sdc -mode $mode $file
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set budgets {}
    foreach line $lines {
        if {![regexp {^set_(input|output)_delay } $line]} {
            continue
        }
        if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock] ||
            ![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> ports]} {
            error "$file: no clock or port in $line"
        }
        set edge [expr {[string match "* -clock_fall *" $line] ? "fall" : "rise"}]
        set sides {}
        foreach side {min max} {
            if {[string match "* -$side *" $line]} {
                lappend sides $side
            }
        }
        if {![llength $sides]} {
            set sides {min max}
        }
        foreach port $ports {
            foreach side $sides {
                dict set budgets $port "$clock $edge $side" 1
            }
        }
    }
    return $budgets
}

proc worst_slack {port direction scene delay} {
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $from $port -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return none
    }
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

# Compare budgets and slack port by port
set budgets(signed) [port_budgets signed $report_file.signed.sdc]
set budgets(plain) [port_budgets plain $report_file.plain.sdc]
set ports 0
set budget_failures {}
set failures {}
set largest 0.0
set where "-"
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    set signed_keys [expr {[dict exists $budgets(signed) $port] ? [lsort [dict keys [dict get $budgets(signed) $port]]] : {}}]
    set plain_keys [expr {[dict exists $budgets(plain) $port] ? [lsort [dict keys [dict get $budgets(plain) $port]]] : {}}]
    if {![llength $signed_keys] && ![llength $plain_keys]} {
        continue
    }
    incr ports
    if {$signed_keys ne $plain_keys} {
        lappend budget_failures [format "FAIL  %-22s budgets differ: signed-off {%s}, plain {%s}" $port \
            [join $signed_keys {, }] [join $plain_keys {, }]]
    }
    set direction [get_property [get_ports $port] direction]
    foreach delay {max min} check {setup hold} {
        set signed_slack [worst_slack [get_ports $port] $direction signed $delay]
        set plain_slack [worst_slack [get_ports $port] $direction plain $delay]
        if {($signed_slack eq "none") != ($plain_slack eq "none")} {
            lappend failures [format "FAIL  %-22s %s slack %s signed-off, %s plain" $port $check $signed_slack $plain_slack]
            continue
        }
        if {$signed_slack eq "none"} {
            continue
        }
        set difference [expr {abs($plain_slack - $signed_slack)}]
        if {$difference > $largest} {
            set largest $difference
            set where "$check at $port"
        }
        if {$difference > $bar} {
            lappend failures [format "FAIL  %-22s %s slack %.3f ps signed-off, %.3f ps plain, %.3f ps apart" \
                $port $check $signed_slack $plain_slack $difference]
        }
    }
}
if {!$ports} {
    error "no port has a budget in $signed_sdc or $plain_sdc"
}

# Write the row, every budget that differs and the first slack failures
set count [expr {[llength $budget_failures] + [llength $failures]}]
set verdict [expr {$count ? "FAIL" : "PASS"}]
set row [format "%-8s %-6s %5d %10.3f  %-30s %s" $mode $corner $ports $largest $where $verdict]
set report [open $report_file w]
puts $report $row
foreach line [concat $budget_failures [lrange $failures 0 19]] {
    puts $report "$mode $corner $line"
}
if {[llength $failures] > 20} {
    puts $report "$mode $corner FAIL  and [expr {[llength $failures] - 20}] more slack failures"
}
close $report
puts "Handoff: $row"
puts "Handoff: $mode $corner, $count failures, written to $report_file"
