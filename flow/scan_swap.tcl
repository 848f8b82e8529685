# Scan flop swap

source flow/settings.tcl
open_stage $build/3_taps.odb
source flow/netlist.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Sort the flops by clock
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master]} {
        lappend flops $inst
        dict set domain [string map {\\ {}} [$inst getName]] [source_port [[$inst findITerm CLK] getNet]]
    }
}

# Mark the flops that capture another clock
# A flop whose data comes, within two gates, from a flop of another clock or from a reset pin is the first
# stage of a synchronizer or a register of qualified data. No chain may end on one.
set captures [dict create]
foreach cell [get_cells -filter "ref_name =~ DFF*"] {
    set name [get_full_name $cell]
    set clock [dict get $domain $name]
    foreach pin [get_fanin -to [get_pins -of_objects $cell -filter "lib_pin_name == D"] -startpoints_only -levels 2] {
        set source [get_full_name $pin]
        set slash [string last / $source]
        if {$slash < 0} {
            set from [expr {$source in {core_rst_n ring_rst_n} ? "reset" : $clock}]
        } else {
            set from [expr {[dict exists $domain [string range $source 0 $slash-1]] ? [dict get $domain [string range $source 0 $slash-1]] : $clock}]
        }
        if {$from ne $clock} {
            dict set captures $name 1
        }
    }
}

# Swap the rising flops of the core and ring clocks
# The TAP runs the test and is tested through IDCODE and BYPASS, so its flops on TCK and the falling-edge
# flop of TDO keep their plain cells.
set scan_enable [$block findNet scan_en]
set record [open $build/scan_cells.tsv w]
puts $record "instance\tclock\tcaptures"
set swapped 0
set kept {}
foreach inst $flops {
    set name [$inst getName]
    set clock [dict get $domain [string map {\\ {}} $name]]
    if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt] || $clock ni {core_clk ring_clk}} {
        lappend kept "$name ([[$inst getMaster] getName], [expr {$clock eq {} ? {no clock} : $clock}])"
        continue
    }

    # Rebuild the cell under its own name, since the two masters' pins differ.
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    puts $record "$name\t$clock\t[dict exists $captures [string map {\\ {}} $name]]"
    incr swapped
}
close $record

global_connect
puts "Scan: swapped $swapped flops to SDFHx1, kept [llength $kept] on TCK or the falling edge"
puts "Scan: [dict size $captures] flops capture another clock or a reset pin"
foreach line $kept {
    if {![string match "*tap_tck)" $line]} {
        puts "Scan: kept $line"
    }
}
set untraced [lsearch -all -inline -glob $kept {*no clock*}]
if {[llength $untraced]} {
    error "[llength $untraced] flops have a clock that could not be traced to a port"
}

write_db $build/4_scan_swap.odb
