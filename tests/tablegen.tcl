#!/usr/bin/env tclsh
# Gien-PRS table compiler

set command "tclsh tests/tablegen.tcl [join $argv { }]"

proc fail {message} {
    puts stderr "tablegen: $message"
    exit 1
}

proc check_range {where name value low high} {
    if {![string is entier -strict $value] || $value < $low || $value > $high} {
        fail "$where: $name is '$value', expected $low to $high"
    }
    return [expr {$value}]
}

# read the command line
# Seven stages serve every parser from five to seven stages deep, because a
# shallower parser reads only the first images.
set stages 7
if {[lindex $argv 0] eq "-stages"} {
    set stages [check_range "command line" "-stages" [lindex $argv 1] 5 7]
    set argv [lrange $argv 2 end]
}
if {[llength $argv] != 2} {
    fail "usage: tclsh tests/tablegen.tcl \[-stages N\] GRAPH OUTDIR"
}
lassign $argv graph_file out_dir

# parse the graph
set headers {}
set starts [dict create]
if {[catch {open $graph_file r} channel]} {
    fail "cannot read $graph_file"
}
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    set where "$graph_file:$line_number"
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[catch {llength $line}]} {
        fail "$where: cannot split the line into words"
    }
    set words $line
    set verb [lindex $words 0]
    switch -- $verb {
        header {
            set name [lindex $words 1]
            if {$name eq "" || $name eq "end"} {
                fail "$where: a header needs a name other than 'end'"
            }
            if {[dict exists $headers $name]} {
                fail "$where: header $name is defined twice"
            }
            set options [lrange $words 2 end]
            if {[llength $options] % 2} {
                fail "$where: options of $name do not come in pairs"
            }
            set header [dict create tag -1 key_off 0 key_mask 0 len_off 0 len_mask 0 \
                len_shift 0 len_scale 0 len_base -1 len_min 0 fields {} last 0 \
                next {} default end line $where]
            foreach {option value} $options {
                switch -- $option {
                    tag {
                        dict set header tag [check_range $where tag $value 0 255]
                    }
                    key {
                        if {[llength $value] != 2} {
                            fail "$where: key takes {OFFSET MASK}"
                        }
                        dict set header key_off [check_range $where "key offset" [lindex $value 0] 0 63]
                        dict set header key_mask [check_range $where "key mask" [lindex $value 1] 0 0xffff]
                    }
                    length {
                        if {[llength $value] != 6} {
                            fail "$where: length takes {OFFSET MASK SHIFT SCALE BASE MIN}"
                        }
                        lassign $value offset mask shift scale base minimum
                        dict set header len_off [check_range $where "length offset" $offset 0 63]
                        dict set header len_mask [check_range $where "length mask" $mask 1 255]
                        dict set header len_shift [check_range $where "length shift" $shift 0 7]
                        dict set header len_scale [check_range $where "length scale" $scale 0 3]
                        dict set header len_base [check_range $where "length base" $base 0 255]
                        dict set header len_min [check_range $where "length minimum" $minimum 0 255]
                    }
                    fixed {
                        dict set header len_base [check_range $where "fixed length" $value 0 255]
                    }
                    fields {
                        if {[llength $value] > 4} {
                            fail "$where: a header extracts at most four fields"
                        }
                        foreach offset $value {
                            check_range $where "field offset" $offset 0 63
                        }
                        dict set header fields $value
                    }
                    last {
                        dict set header last [check_range $where last $value 0 1]
                    }
                    default {
                        fail "$where: unknown header option '$option'"
                    }
                }
            }
            if {[dict get $header tag] < 0} {
                fail "$where: header $name has no tag"
            }
            if {[dict get $header tag] == 0} {
                fail "$where: header $name has tag 0, which is reserved for no header parsed (use 1 to 255)"
            }
            if {[dict get $header len_base] < 0} {
                fail "$where: header $name has neither a length rule nor a fixed length"
            }
            dict set headers $name $header
        }
        next {
            if {[llength $words] != 4} {
                fail "$where: next takes FROM VALUE TO"
            }
            lassign $words - from value to
            if {![dict exists $headers $from]} {
                fail "$where: header $from is not defined above"
            }
            set value [check_range $where "candidate" $value 0 0xffff]
            set mask [dict get $headers $from key_mask]
            if {$value & ~$mask} {
                fail "$where: candidate [format 0x%04x $value] has bits outside the key mask [format 0x%04x $mask]"
            }
            set transitions [dict get $headers $from next]
            if {[llength $transitions] == 3} {
                fail "$where: header $from already has three candidates"
            }
            foreach transition $transitions {
                if {[lindex $transition 0] == $value} {
                    fail "$where: header $from already has a candidate [format 0x%04x $value]"
                }
            }
            lappend transitions [list $value $to $where]
            dict set headers $from next $transitions
        }
        default {
            if {[llength $words] != 3} {
                fail "$where: default takes FROM TO"
            }
            lassign $words - from to
            if {![dict exists $headers $from]} {
                fail "$where: header $from is not defined above"
            }
            dict set headers $from default $to
        }
        start {
            if {[llength $words] != 3} {
                fail "$where: start takes PORTS NAME"
            }
            lassign $words - ports to
            foreach port $ports {
                set port [check_range $where port $port 0 7]
                if {[dict exists $starts $port]} {
                    fail "$where: port $port has two starts"
                }
                dict set starts $port [list $to $where]
            }
        }
        default {
            fail "$where: cannot parse '$line'"
        }
    }
}
close $channel

# check every target
dict for {name header} $headers {
    set targets [list [dict get $header default]]
    foreach transition [dict get $header next] {
        lappend targets [lindex $transition 1]
    }
    foreach target $targets {
        if {$target ne "end" && ![dict exists $headers $target]} {
            fail "[dict get $header line]: header $name leads to $target, which is not defined"
        }
    }
    if {[dict get $header last] && [lsort -unique $targets] ne "end"} {
        fail "[dict get $header line]: header $name is last but has a next header"
    }
}
dict for {port start} $starts {
    if {![dict exists $headers [lindex $start 0]]} {
        fail "[lindex $start 1]: port $port starts at [lindex $start 0], which is not defined"
    }
}
if {[dict size $starts] == 0} {
    fail "$graph_file: no port has a start"
}
puts "tablegen: $graph_file has [dict size $headers] headers, [dict size $starts] ports start"

# list the successors of a header, in candidate order, then the default
proc successors {name} {
    global headers
    set result {}
    if {[dict get $headers $name last]} {
        return $result
    }
    foreach transition [dict get $headers $name next] {
        lappend result [lindex $transition 1]
    }
    lappend result [dict get $headers $name default]
    return $result
}

# unroll the graph by depth, one state for each header that can sit at a depth
set level {}
foreach port [lsort -integer [dict keys $starts]] {
    set name [lindex [dict get $starts $port] 0]
    if {$name ni $level} {
        lappend level $name
    }
}
for {set depth 1} {$depth <= $stages} {incr depth} {
    if {[llength $level] > 255} {
        fail "stage $depth needs [llength $level] states, but a table holds 255 (states 1 to 255); the graph does not fit"
    }
    set state 0
    foreach name $level {
        dict set state_of $depth $name [incr state]
    }
    set nodes($depth) $level
    puts "tablegen: stage $depth holds [llength $level] states"
    set level {}
    foreach name $nodes($depth) {
        foreach target [successors $name] {
            if {$target ne "end" && $target ni $level} {
                lappend level $target
            }
        }
    }
}

# return the state that a transition from a depth leads to
proc next_state {depth target} {
    global stages state_of
    if {$target eq "end"} {
        return 0
    }
    # The last stage has no table behind it, so any state other than 0 only
    # marks the parse as unfinished and raises the depth error.
    if {$depth == $stages} {
        return 255
    }
    return [dict get $state_of [expr {$depth + 1}] $target]
}

# place a value in an entry
proc put_bits {entry_name value low width} {
    upvar $entry_name entry
    set entry [expr {$entry | (($value & ((1 << $width) - 1)) << $low)}]
}

# pack one entry into its 192 bits
proc pack_entry {depth name} {
    global headers
    set header [dict get $headers $name]
    set fields [dict get $header fields]
    set default_state [next_state $depth [dict get $header default]]

    set entry 0
    put_bits entry [dict get $header key_off] 0 6
    put_bits entry [dict get $header len_off] 6 6
    set enable 0
    for {set j 0} {$j < [llength $fields]} {incr j} {
        put_bits entry [lindex $fields $j] [expr {12 + 6 * $j}] 6
        set enable [expr {$enable | (1 << $j)}]
    }
    put_bits entry $enable 36 4
    put_bits entry [dict get $header key_mask] 40 16

    # Unused candidates repeat the default state, because with a narrow key
    # mask they can match before the default is taken.
    set transitions [dict get $header next]
    for {set slot 0} {$slot < 3} {incr slot} {
        if {[dict get $header last]} {
            set candidate 0
            set state 0
        } elseif {$slot < [llength $transitions]} {
            lassign [lindex $transitions $slot] candidate target
            set state [next_state $depth $target]
        } else {
            set candidate [lindex $transitions end 0]
            if {$candidate eq ""} {
                set candidate 0
            }
            set state $default_state
        }
        put_bits entry $candidate [expr {56 + 16 * $slot}] 16
        put_bits entry $state [expr {104 + 8 * $slot}] 8
    }
    put_bits entry $default_state 128 8

    put_bits entry [dict get $header len_mask] 136 8
    put_bits entry [dict get $header len_shift] 144 3
    put_bits entry [dict get $header len_scale] 147 2
    put_bits entry [dict get $header len_base] 149 8
    put_bits entry [dict get $header len_min] 157 8
    put_bits entry [dict get $header tag] 165 8
    put_bits entry [dict get $header last] 173 1
    return $entry
}

# write one image for each stage
file mkdir $out_dir
for {set depth 1} {$depth <= $stages} {incr depth} {
    set path [file join $out_dir stage$depth.hex]
    set channel [open $path w]
    puts $channel "// Generated by $command, do not edit"
    puts $channel [format %048llx 0]
    foreach name $nodes($depth) {
        set state [dict get $state_of $depth $name]
        puts $channel "[format %048llx [pack_entry $depth $name]] // state $state $name"
    }
    for {set state [expr {[llength $nodes($depth)] + 1}]} {$state < 256} {incr state} {
        puts $channel [format %048llx 0]
    }
    close $channel
    puts "tablegen: wrote $path"
}

# write the initial state of every port
set path [file join $out_dir initial_states.hex]
set channel [open $path w]
puts $channel "// Generated by $command, do not edit"
for {set port 0} {$port < 8} {incr port} {
    if {[dict exists $starts $port]} {
        set name [lindex [dict get $starts $port] 0]
        puts $channel "[format %02x [dict get $state_of 1 $name]] // port $port $name"
    } else {
        puts $channel "00 // port $port"
    }
}
close $channel
puts "tablegen: wrote $path"
