# Gien-PRS plain hand-off constraints

source flow/settings.tcl
source flow/clock_report.tcl
set views $::env(VIEWS_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(VIEW_CORNER)
set source_sdc [mode_sdc $mode]
set spef $views/gien_prs.spef

# Copy a constraints file with the project files that it sources written in place
proc inline_sources {file} {
    set handle [open $file]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    set result {}
    foreach line $lines {
        if {[regexp {^source (constraints/\S+)\s*$} $line -> inner]} {
            lappend result {*}[inline_sources $inner]
        } else {
            lappend result $line
        }
    }
    return $result
}

set lines {}
foreach file $source_sdc {
    lappend lines {*}[inline_sources $file]
}
set clocks {}
foreach line $lines {
    foreach {match clock} [regexp -all -inline {\[at_mean_arrival (\S+)\]} $line] {
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
    }
}
puts "Handoff: $source_sdc counts port budgets from the mean arrival of [join $clocks {, }]"

# Read this corner's libraries alone
# Sign-off times one corner a session, where the helper takes the register nearest the mean arrival at
# that corner. That register differs between SS and FF, and the port slack follows it through the common
# clock path credit, so each corner gets a file of its own.
set modes [list $mode]
set corners [list $corner]
set scene ${mode}_$corner
read_scene_libraries
read_db $build/final.odb
read_spef $spef

# Time the built tree under the signed-off constraints
set ::clock_tree_built 1
set_mode $mode
read_constraints $source_sdc
set_propagated_clock [all_clocks]

# Find each clock's reference pin
set reference {}
foreach clock $clocks {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "at_mean_arrival gives no reference pin for $clock: the tree is not timed"
    }
    set pin [lindex $words $at+1]
    dict set reference $clock [get_full_name $pin]
    puts [format "Handoff: %s at %s from %s, which the tree reaches at %.3f ps" $clock $corner [get_full_name $pin] \
        [pin_arrival $pin $scene]]
}

# Write the constraints with the reference pins in place of the helper
set odb_sum [string range [lindex [exec sha256sum $build/final.odb] 0] 0 11]
set header [format "%s at %s, plain hand-off copy: reference pins found by flow/handoff_sdc.tcl on %s (sha256 %s) with %s" \
    [lindex $lines 0] $corner $build/final.odb $odb_sum $spef]
set text [list $header]
set outside {}
foreach line [lrange $lines 1 end] {
    if {[regexp {^source /opt/signoff/sdc\.tcl\s*$} $line]} {
        continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\S+)\]\s*$} $line -> variable clock]} {
        dict set outside $variable [format {-clock %s -reference_pin [get_pins {%s}]} $clock [dict get $reference $clock]]
        lappend text "# The $clock budgets count from the register nearest the mean clock arrival at $corner."
        continue
    }
    dict for {variable words} $outside {
        set line [string map [list "{*}\$$variable" $words] $line]
    }
    lappend text $line
}

# Refuse anything of the helper that is left
set helper_words {at_mean_arrival mean_clock_arrival clock_arrival /opt/signoff \{*\}}
dict for {variable words} $outside {
    lappend helper_words "\$$variable"
}
set number 0
foreach line $text {
    incr number
    if {[regexp {^\s*source\s} $line]} {
        error "$source_sdc: line $number of the copy still sources a file: $line"
    }
    foreach word $helper_words {
        if {[string first $word $line] >= 0} {
            error "$source_sdc: line $number of the copy still holds $word: $line"
        }
    }
}

set file [open $views/${mode}_$corner.sdc w]
puts $file [join $text \n]
close $file
puts "Handoff: $views/${mode}_$corner.sdc written, [dict size $reference] reference pins"
