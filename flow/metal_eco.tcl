# Metal-only ECO: tag 0 for a failing stage, IDCODE version 2

source flow/settings.tcl
source flow/clock_report.tcl
set start $::env(ECO_START)
set stage_name 12_metal_eco
set plan_only [expr {[info exists ::env(ECO_PLAN)] && $::env(ECO_PLAN) eq "1"}]

# Open the grade's routed database with its extracted wires
proc read_release_parasitics {} {
    global start modes corners
    foreach mode $modes {
        foreach corner $corners {
            read_spef -corner ${mode}_$corner $start/final.spef
        }
    }
}

open_clocked_stage $start/final.odb read_release_parasitics
set before_setup [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]
set before_limits [report_limit_violations $build/$stage_name.before.limits.rpt]
puts [format "Timing: grade's database, worst setup %.1f ps, hold %.1f ps, %d limits broken" \
    $before_setup $before_hold $before_limits]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_insts [llength [$block getInsts]]

# Index the registers by their RTL names
# Synthesis appends the flop's type to each register's name, and the layout escapes the brackets.
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regsub {\$_[A-Z0-9_]+_$} $name {} rtl_name]} {
        set registers($rtl_name) $inst
    }
}

proc register {rtl_name} {
    global registers
    if {![info exists registers($rtl_name)]} {
        error "no register named $rtl_name in the grade's database"
    }
    return $registers($rtl_name)
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc um {length} {
    global dbu
    expr {double($length) / $dbu}
}

# Index the spare cells by kind and cluster
# A spare is free while every input is on its cluster's TIELO net.
set spare_kinds {nand NAND2x1_ASAP7_75t_L nor NOR2x1_ASAP7_75t_L inv INVx2_ASAP7_75t_L and AND2x2_ASAP7_75t_L \
    ao AO22x1_ASAP7_75t_L buf BUFx4_ASAP7_75t_R}
set free_spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)_([a-z]+)\d+$} [$inst getName] -> column row kind]} {
        continue
    }
    if {![dict exists $spare_kinds $kind]} {
        continue
    }
    if {[[$inst getMaster] getName] ne [dict get $spare_kinds $kind]} {
        error "spare [$inst getName] is a [[$inst getMaster] getName], expected [dict get $spare_kinds $kind]"
    }
    set low [$block findNet spare_${column}_${row}_low]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
            error "spare [$inst getName] has [[$iterm getMTerm] getName] off its cluster's TIELO net"
        }
    }
    dict lappend free_spares $kind $inst
}
foreach kind [dict keys $spare_kinds] {
    puts [format "Spares: %d free %s" [llength [dict get $free_spares $kind]] [dict get $spare_kinds $kind]]
}

# Lift dont_touch, which the flow set on every spare cell and net, for as long as they are edited
set held {}
proc release {object} {
    global held
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
    }
}

# Take the free spare of a kind nearest to a point, and free its inputs from the cluster's tie
set used_spares {}
set touched_nets {}
proc take_spare {kind point} {
    global free_spares used_spares touched_nets
    set best {}
    set best_distance {}
    foreach inst [dict get $free_spares $kind] {
        set gap [distance [center $inst] $point]
        if {$best eq {} || $gap < $best_distance} {
            set best $inst
            set best_distance $gap
        }
    }
    if {$best eq {}} {
        error "no free $kind spare left"
    }
    dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
    release $best
    foreach iterm [$best getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            release [$iterm getNet]
        }
        if {[$iterm isInputSignal]} {
            lappend touched_nets [$iterm getNet]
            $iterm disconnect
        }
    }
    lappend used_spares $best
    return $best
}

# Wire a spare's pins: connect_pins INST {PIN NET ...}
proc connect_pins {inst pairs} {
    global touched_nets
    foreach {pin net} $pairs {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        release $net
        $iterm connect $net
        lappend touched_nets $net
    }
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] has no output net"
}

# Move a load pin to another net
proc move_pin {iterm net} {
    global touched_nets
    lappend touched_nets [$iterm getNet] $net
    release [$iterm getNet]
    release $net
    release [$iterm getInst]
    $iterm disconnect
    $iterm connect $net
}

proc spare_list {insts} {
    join [lmap inst $insts {$inst getName}] ", "
}

# Plan of each new net and each gated tag bit, for the specification's tables
set new_nets {}
set tag_rows {}
set error_rows {}
proc record_net {net role} {
    global new_nets
    lappend new_nets [list $net $role]
}

set slice_bits 72
set tag_low 64
set stages 6
set hold_forms {}

for {set k 0} {$k < $stages} {incr k} {
    set stage [expr {$k + 1}]

    # Read the stage's error registers; the scan flops have only QN, which carries the inverted bit
    set error_pins {}
    set error_points {}
    for {set bit 0} {$bit < 4} {incr bit} {
        set error_register [register "g_stage\[$k\].u_stage.out_error\[$bit\]"]
        lappend error_pins [pin_net $error_register QN]
        lappend error_points [center $error_register]
    }

    # Read each tag bit's path from its slice register to the next register's logic
    set bits {}
    for {set bit $tag_low} {$bit < $slice_bits} {incr bit} {
        set slice_register [register "g_stage\[$k\].u_stage.slice\[$bit\]"]
        set inverted [pin_net $slice_register QN]
        if {$k < $stages - 1} {
            set load [register "u_output.g_align\[$k\].g_delay.delay\[0\]\[$bit\]"]
        } else {
            set load [register "u_output.out_vector\[[expr {$k * $slice_bits + $bit}]\]"]
        }
        set data_pin [$load findITerm D]
        set data_driver [net_driver [$data_pin getNet]]
        lappend bits [dict create bit $bit slice $slice_register inverted $inverted load $load data_pin $data_pin \
            data_driver $data_driver]
    }
    set tag_points [lmap entry $bits {center [dict get $entry slice]}]
    lappend error_rows [list $stage [lmap net $error_pins {$net getName}]]

    # Build "error" and "no error" in the cluster between the error registers and the tag registers
    # error = NAND(qn0, qn1) | NAND(qn2, qn3), no error = NOR of the two, error again through INV and BUFx4
    set logic_point [mean_point [list [mean_point $error_points] [mean_point $tag_points]]]
    set nand_low [take_spare nand $logic_point]
    set nand_high [take_spare nand [center $nand_low]]
    set no_error_gate [take_spare nor [center $nand_low]]
    set error_gate [take_spare inv [center $nand_low]]
    set error_buffer [take_spare buf [center $nand_low]]
    connect_pins $nand_low [list A [lindex $error_pins 0] B [lindex $error_pins 1]]
    connect_pins $nand_high [list A [lindex $error_pins 2] B [lindex $error_pins 3]]
    connect_pins $no_error_gate [list A [output_net $nand_low] B [output_net $nand_high]]
    set no_error [output_net $no_error_gate]
    connect_pins $error_gate [list A $no_error]
    connect_pins $error_buffer [list A [output_net $error_gate]]
    set error [output_net $error_buffer]
    record_net [output_net $nand_low] "stage $stage error bits 0 and 1"
    record_net [output_net $nand_high] "stage $stage error bits 2 and 3"
    record_net $no_error "stage $stage no error"
    record_net [output_net $error_gate] "stage $stage error"
    record_net $error "stage $stage error, buffered"
    set logic_cells [list $nand_low $nand_high $no_error_gate $error_gate $error_buffer]

    if {$k == $stages - 1} {
        # The last stage's out_vector register takes NOR(~tag, clear), so "error" joins the clear term
        # through one AO22 wired as an OR, and the tag nets stay as they are
        set clear {}
        set gates {}
        foreach entry $bits {
            set gate [[dict get $entry data_driver] getInst]
            if {![string match NOR2x*_ASAP7_75t_* [[$gate getMaster] getName]]} {
                error "out_vector bit [dict get $entry bit] of stage $stage is driven by a [[$gate getMaster] getName], not a NOR2"
            }
            if {[pin_net $gate A] ne [dict get $entry inverted]} {
                error "the NOR2 [$gate getName] of stage $stage does not take the slice register's QN on A"
            }
            lappend clear [[pin_net $gate B] getName]
            lappend gates $gate
        }
        if {[llength [lsort -unique $clear]] != 1} {
            error "the last stage's out_vector gates take [llength [lsort -unique $clear]] clear nets"
        }
        set clear_net [[lindex $gates 0] findITerm B]
        set clear_net [$clear_net getNet]
        set merge [take_spare ao [mean_point [lmap gate $gates {center $gate}]]]
        connect_pins $merge [list A1 $clear_net A2 $clear_net B1 $error B2 $error]
        set merged [output_net $merge]
        foreach gate $gates entry $bits {
            move_pin [$gate findITerm B] $merged
            lappend tag_rows [list $stage [expr {[dict get $entry bit] - $tag_low}] [[dict get $entry inverted] getName] \
                [[output_net $gate] getName] "NOR2 [$gate getName]" clear [$merge getName] \
                [um [distance [center $merge] [center [dict get $entry slice]]]] [um [distance [center $merge] [center $gate]]]]
        }
        record_net $merged "stage $stage clear or error, to out_vector\[[expr {$k * $slice_bits + $slice_bits - 1}]:[expr {$k * $slice_bits + $tag_low}]\]"
        puts [format "ECO: stage %d, %s for error, %s joins it to the clear term of out_vector's eight tag gates" \
            $stage [spare_list $logic_cells] [$merge getName]]
        continue
    }

    # Gate each tag bit with the nearest free spare that can take it
    # NOR2(~tag, error) drives the delay register's D, where the slice register's QN drives the inverter
    # straight into it; AO22(~tag, ~tag, error, error) drives the inverter's input; AND2(tag, no error)
    # drives D from the net that fed it. A bit with a hold buffer keeps it, so it takes no NOR2.
    set gates {}
    foreach entry $bits {
        set slice_point [center [dict get $entry slice]]
        set load_point [center [dict get $entry load]]
        set data_inst [[dict get $entry data_driver] getInst]
        set inverter_direct [expr {[pin_net $data_inst A] eq [dict get $entry inverted]}]
        set choices {}
        foreach kind {nor ao and} {
            if {$kind eq "nor" && !$inverter_direct} {
                continue
            }
            if {[llength [dict get $free_spares $kind]] == 0} {
                continue
            }
            switch $kind {
                nor {set ends [list $slice_point $load_point]}
                ao {set ends [list $slice_point [center $data_inst]]}
                and {set ends [list [center $data_inst] $load_point]}
            }
            set point [mean_point $ends]
            set candidate [lindex [lsort -real -index 1 [lmap inst [dict get $free_spares $kind] \
                {list $inst [expr {[distance [center $inst] [lindex $ends 0]] + [distance [center $inst] [lindex $ends 1]]}]}]] 0]
            lappend choices [list $kind {*}$candidate]
        }
        if {$choices eq {}} {
            error "no free spare for tag bit [dict get $entry bit] of stage $stage"
        }
        lassign [lindex [lsort -real -index 2 $choices] 0] kind chosen
        set gate [take_spare $kind [center $chosen]]
        switch $kind {
            nor {
                connect_pins $gate [list A [dict get $entry inverted] B $error]
                move_pin [dict get $entry data_pin] [output_net $gate]
            }
            ao {
                connect_pins $gate [list A1 [dict get $entry inverted] A2 [dict get $entry inverted] B1 $error B2 $error]
                set inverter_pin [$data_inst findITerm A]
                if {!$inverter_direct} {
                    # the hold buffer stands between the inverter and D; gate the inverter feeding it
                    set inverter_pin [[net_driver [pin_net $data_inst A]] getInst]
                    set inverter_pin [$inverter_pin findITerm A]
                }
                if {[$inverter_pin getNet] ne [dict get $entry inverted]} {
                    error "tag bit [dict get $entry bit] of stage $stage has no inverter on its slice register's QN"
                }
                move_pin $inverter_pin [output_net $gate]
            }
            and {
                connect_pins $gate [list A [[dict get $entry data_pin] getNet] B $no_error]
                move_pin [dict get $entry data_pin] [output_net $gate]
            }
        }
        record_net [output_net $gate] "stage $stage tag bit [expr {[dict get $entry bit] - $tag_low}], $kind"
        set true_net [[$data_inst findITerm Y] getNet]
        if {!$inverter_direct} {
            set true_net [output_net [[net_driver [pin_net $data_inst A]] getInst]]
        }
        lappend tag_rows [list $stage [expr {[dict get $entry bit] - $tag_low}] [[dict get $entry inverted] getName] \
            [$true_net getName] [expr {$inverter_direct ? "direct" : "hold buffer"}] $kind [$gate getName] \
            [um [distance [center $gate] $slice_point]] [um [distance [center $gate] $load_point]]]
        lappend gates $gate
    }
    puts [format "ECO: stage %d, %s for error, tag gates %s" $stage [spare_list $logic_cells] [spare_list $gates]]
}

# IDCODE version 2
# Bit 28 captured the version's 1 and bit 29 its 0. The two capture gates swap registers and take each
# other's shift and hold inputs, so that bit 29 captures 1 and bit 28 captures 0. No cell is needed.
set bit28 [register "u_tap.dr\[28\]"]
set bit29 [register "u_tap.dr\[29\]"]
set bit30 [register "u_tap.dr\[30\]"]
set capture_one [net_driver [pin_net $bit28 D]]
set capture_zero [net_driver [pin_net $bit29 D]]
set capture_one_gate [$capture_one getInst]
set capture_zero_gate [$capture_zero getInst]
proc inverted_output {register} {
    set net [pin_net $register QN]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
            return [output_net $inst]
        }
    }
    error "no inverter on [$register getName]/QN"
}
set value28 [inverted_output $bit28]
set value29 [inverted_output $bit29]
set value30 [inverted_output $bit30]
foreach {gate pin net} [list $capture_one_gate B3 $value29 $capture_one_gate C2 $value28 \
        $capture_zero_gate A2 $value30 $capture_zero_gate B1 $value29] {
    if {[pin_net $gate $pin] ne $net} {
        error "[$gate getName]/$pin is on [[pin_net $gate $pin] getName], expected [$net getName]"
    }
}
move_pin [$capture_one_gate findITerm B3] $value30
move_pin [$capture_one_gate findITerm C2] $value29
move_pin [$capture_zero_gate findITerm A2] $value29
move_pin [$capture_zero_gate findITerm B1] $value28
set data28 [$bit28 findITerm D]
set data29 [$bit29 findITerm D]
move_pin $data28 [output_net $capture_zero_gate]
move_pin $data29 [output_net $capture_one_gate]
puts [format "ECO: IDCODE, %s now loads bit 29 with the captured 1, %s bit 28 with the captured 0" \
    [$capture_one_gate getName] [$capture_zero_gate getName]]

set touched_nets [lsort -unique $touched_nets]
set used_file [open $build/used_spares.txt w]
foreach inst $used_spares {
    puts $used_file [$inst getName]
}
close $used_file
puts [format "ECO: %d spares used, %d nets touched" [llength $used_spares] [llength $touched_nets]]

# Check that no used spare has an open input
foreach inst $used_spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "spare [$inst getName] has [[$iterm getMTerm] getName] open"
        }
    }
}

# Hold the spare cells and nets again
foreach object [lsort -unique $held] {
    $object setDoNotTouch 1
}

# Report the plan: each used spare, and each new net's length and slack with the placement's wires
proc report_plan {file} {
    global used_spares new_nets
    set out [open $file w]
    puts $out "Used spares"
    foreach inst $used_spares {
        lassign [center $inst] x y
        puts $out [format "  %-24s %-22s at %7.2f %7.2f um" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
    }
    puts $out ""
    global error_rows tag_rows
    puts $out "Error registers' QN nets, bits 0 to 3 (each carries the inverted bit)"
    foreach row $error_rows {
        puts $out [format "  stage %d  %s" [lindex $row 0] [join [lindex $row 1] " "]]
    }
    puts $out ""
    puts $out "Tag bits: the slice register's QN net (inverted tag), the net into the next register's logic, the"
    puts $out "gate's form and spare, and the spare's distance in x plus y from the slice register and from the load"
    foreach row $tag_rows {
        puts $out [format "  stage %d bit %d  %-12s %-12s %-12s %-5s %-18s %6.1f um %6.1f um" {*}$row]
    }
    puts $out ""
    puts $out [format "%-34s %-44s %8s %8s %8s %6s" Net Role "Length" "Setup" "Hold" Loads]
    foreach entry $new_nets {
        lassign $entry net role
        set length 0
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set length [$wire getLength]
        } else {
            set points {}
            foreach iterm [$net getITerms] {
                lappend points [center [$iterm getInst]]
            }
            set xs [lmap point $points {lindex $point 0}]
            set ys [lmap point $points {lindex $point 1}]
            set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        }
        set driver [net_driver $net]
        set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set setup [get_property [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0] slack]
        set hold [get_property [lindex [find_timing_paths -through $pin -path_delay min -group_path_count 1] 0] slack]
        puts $out [format "%-34s %-44s %6.1f um %5.1f ps %5.1f ps %6d" [$net getName] $role [um $length] \
            $setup $hold [expr {[llength [$net getITerms]] - 1}]]
    }
    close $out
}

# Time the plan with the placement's estimate of the new wires
if {$plan_only} {
    foreach net $touched_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    estimate_parasitics -placement
    report_plan $build/$stage_name.plan.rpt
    puts [format "Timing: plan with estimated wires, worst setup %.1f ps, hold %.1f ps" \
        [sta::worst_slack -max] [sta::worst_slack -min]]
    exit
}

# Route the touched nets again
# The rows' fillers stay, since the base layers are frozen. Each touched net loses its wires, and the
# router lays them again from new guides.
global_route -start_incremental
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $build/$stage_name.drc.rpt -verbose 1

# Check antennas; a violation is mended by routing only, so the stage stops on one
set antenna_violations [check_antennas -report_file $build/$stage_name.antenna.rpt]
puts "ECO: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
    error "the rerouted nets break the antenna rule; the ECO adds no diode"
}
check_placement -verbose
check_supplies 1

# Save the edited design
# The DEF is written ahead of extraction, which drops the router's patches.
write_db $build/$stage_name.odb
write_def $build/$stage_name.def
file copy -force $build/$stage_name.odb $build/final.odb
file copy -force $build/$stage_name.def $build/final.def
write_verilog -remove_cells $filler_cells $build/final.v

# Extract the routed wires and time them
read_routed_parasitics $build/final.spef
set after_limits [report_limit_violations $build/$stage_name.limits.rpt]
puts [format "Timing: after the ECO, worst setup %.1f ps, hold %.1f ps, %d limits broken" \
    [sta::worst_slack -max] [sta::worst_slack -min] $after_limits]
report_plan $build/$stage_name.nets.rpt
report_clock_arrivals $build/$stage_name.clock.rpt
report_corner_classes $build/$stage_name.timing.rpt
set new_outputs [get_pins [lmap inst $used_spares {format "%s/Y" [$inst getName]}]]
report_checks -path_delay max -through $new_outputs -group_path_count 5 -format full_clock \
    -fields {fanout capacitance slew} > $build/$stage_name.new_paths.rpt
report_checks -path_delay min -through $new_outputs -group_path_count 5 -format full_clock \
    -fields {fanout capacitance slew} >> $build/$stage_name.new_paths.rpt
foreach delay {max min} {
    set path [lindex [find_timing_paths -through $new_outputs -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    puts [format "Timing: worst new %s path %.1f ps, from %s to %s" [expr {$delay eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts [format "ECO: %d cells in the grade's database, %d now" $start_insts [llength [$block getInsts]]]
