# Scan stitching

source flow/settings.tcl
open_stage $build/5_global_place.odb
source flow/netlist.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the swapped cells and their places
set cells {}
set record [open $build/scan_cells.tsv]
gets $record
while {[gets $record line] >= 0} {
    lassign [split $line \t] name clock captures
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict set cells $name [dict create inst $inst clock $clock captures $captures x $x y $y]
}
close $record

# Find the macro columns and the channel between their rows
set columns {}
set channel_bottom -inf
set channel_top inf
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $dbu - $macro_halo}]
    set right [expr {double([$box xMax]) / $dbu + $macro_halo}]
    if {[$inst getOrient] eq "MX"} {
        set channel_bottom [expr {max($channel_bottom, double([$box yMax]) / $dbu + $macro_halo)}]
    } else {
        set channel_top [expr {min($channel_top, double([$box yMin]) / $dbu - $macro_halo)}]
    }
    dict set columns [format %.3f $left] $right
}
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set strips {}
set channels {}
set left $core_left
foreach column_left [lsort -real [dict keys $columns]] {
    lappend strips [list $left $column_left]
    lappend channels [list $column_left [dict get $columns $column_left]]
    set left [dict get $columns $column_left]
}
lappend strips [list $left $core_right]

# Global placement may leave a cell on a macro or its halo. Legalization will push it out to the nearest
# edge, so it is ordered and measured there. A cell on the halo's west edge counts as on it, since the
# strip west of the column ends there.
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list \
            [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box yMin]) / $dbu - $macro_halo}] \
            [expr {double([$box xMax]) / $dbu + $macro_halo}] [expr {double([$box yMax]) / $dbu + $macro_halo}]]
    }
}
foreach name [dict keys $cells] {
    set x [dict get $cells $name x]
    set y [dict get $cells $name y]
    foreach box $keep_outs {
        lassign $box left bottom right top
        if {$x >= $left && $x < $right && $y > $bottom && $y < $top} {
            set moves {}
            foreach move [list [list [expr {$x - $left}] [expr {$left - 0.3}] $y] [list [expr {$right - $x}] [expr {$right + 0.3}] $y] \
                    [list [expr {$y - $bottom}] $x [expr {$bottom - 0.3}]] [list [expr {$top - $y}] $x [expr {$top + 0.3}]]] {
                lassign $move -> to_x to_y
                if {$to_x > $core_left && $to_x < $core_right && $to_y > $core_bottom && $to_y < $core_top} {
                    lappend moves $move
                }
            }
            lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
            dict set cells $name x $x
            dict set cells $name y $y
        }
    }
}

# Put each synchronizer's first stage beside its second stage
# Placement pulls the first stage towards the far domain; a short wire between the stages keeps the settling
# time, and the chain can then pass from one to the other within the hop limit. Legalization finds the row.
foreach name [dict keys $cells] {
    if {![regexp {^(.*)stage1_q} $name -> head]} {
        continue
    }
    foreach partner [dict keys $cells] {
        if {[string first "${head}stage2_q" $partner] != 0} {
            continue
        }
        set anchor [[dict get $cells $partner inst] getLocation]
        [dict get $cells $name inst] setLocation [lindex $anchor 0] [lindex $anchor 1]
        dict set cells $name x [dict get $cells $partner x]
        dict set cells $name y [dict get $cells $partner y]
        puts "Scan: $name moved beside $partner"
    }
}

# Sweep the die once to share the cells out
# The sweep decides which cells form a chain; each chain is ordered afterwards. In every band it climbs the
# west half above the channel's middle, comes down the east half, goes down the west half below and comes back
# up the east half, then crosses the macro column through the channel. Rows of each quarter follow one another,
# so any stretch of the sweep is a compact, unbroken piece of the die.
set row_height 3.0
proc sweep {names left right bottom top up} {
    global cells row_height
    set rows {}
    foreach name $names {
        set x [dict get $cells $name x]
        set y [dict get $cells $name y]
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            dict lappend rows [expr {int(floor(($y - $bottom) / $row_height))}] [list $x $name]
        }
    }
    set order {}
    set east 1
    foreach row [lsort -integer [expr {$up ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
        set sorted [lsort -real -index 0 [expr {$east ? "-increasing" : "-decreasing"}] [dict get $rows $row]]
        lappend order {*}[lmap entry $sorted {lindex $entry 1}]
        set east [expr {!$east}]
    }
    return $order
}

set names [dict keys $cells]
set path {}
set high [expr {$core_top + 1.0}]
set low [expr {$core_bottom - 1.0}]
set middle [expr {($channel_bottom + $channel_top) / 2.0}]
foreach strip $strips channel [concat $channels {{}}] {
    lassign $strip left right
    if {$strip eq [lindex $strips end]} {
        set right [expr {$right + 1.0}]
    }
    if {$strip eq [lindex $strips 0]} {
        set left [expr {$left - 1.0}]
    }
    set half [expr {($left + $right) / 2.0}]
    lappend path {*}[sweep $names $left $half $middle $high 1]
    lappend path {*}[sweep $names $half $right $middle $high 0]
    lappend path {*}[sweep $names $left $half $low $middle 0]
    lappend path {*}[sweep $names $half $right $low $middle 1]
    if {$channel ne ""} {
        lassign $channel left right
        lappend path {*}[sweep $names $left $right $channel_bottom $channel_top 1]
    }
}
if {[llength $path] != [dict size $cells]} {
    error "the path holds [llength $path] of [dict size $cells] scan cells"
}
set index 0
foreach name $path {
    set ladder($name) $index
    incr index
}

proc distance {a b} {
    global cells
    expr {abs([dict get $cells $a x] - [dict get $cells $b x]) + abs([dict get $cells $a y] - [dict get $cells $b y])}
}

# Order one chain's cells
# The walk goes to the nearest cell first. Then 2-opt moves reverse pieces of it, and or-opt moves carry
# short pieces elsewhere, while that lowers the cost. A step between the two clocks passes a lockup latch
# and costs twice the hop limit, so each clock's cells stay together; a longer step within one clock
# costs far more, so the path rather changes clock than breaks the limit. Hops longer than the target
# cost a little extra, since legalization still moves the cells.
namespace eval order {
    variable x
    variable y
    variable ring
    variable limit
    variable target
}
proc order::cost {a b} {
    variable x
    variable y
    variable ring
    variable limit
    variable target
    set d [expr {abs($x($a) - $x($b)) + abs($y($a) - $y($b))}]
    if {$ring($a) != $ring($b)} {
        return [expr {$d + 2.0 * $limit}]
    }
    if {$d > $limit} {
        return [expr {$d + 1000.0 + 10.0 * ($d - $limit)}]
    }
    if {$d > $target} {
        return [expr {$d + 2.0 * ($d - $target)}]
    }
    return $d
}

# Move the piece of the path from first to last, turned round if that is better, to the place where it
# lowers the cost most; the ends of the path count as places too. The places are those beside the piece's
# neighbours, or every place with anywhere set. Returns 1 if it moved.
proc order::carry {path_name position_name near_name first last {anywhere 0}} {
    upvar 1 $path_name path $position_name position $near_name near
    set count [llength $path]
    if {$count <= $last - $first + 2} {
        return 0
    }
    set head [lindex $path $first]
    set tail [lindex $path $last]
    set saved 0.0
    if {$first > 0} {
        set before [lindex $path $first-1]
        set saved [expr {$saved + [cost $before $head]}]
    }
    if {$last + 1 < $count} {
        set after [lindex $path $last+1]
        set saved [expr {$saved + [cost $tail $after]}]
    }
    if {$first > 0 && $last + 1 < $count} {
        set saved [expr {$saved - [cost $before $after]}]
    }
    set best_gain 1e-6
    set best ""
    foreach c [expr {$anywhere ? $path : [concat $near($head) $near($tail)]}] {
        set j $position($c)
        if {$j >= $first && $j <= $last} {
            continue
        }
        if {$j + 1 < $count} {
            set d [lindex $path $j+1]
            if {$d eq $head} {
                continue
            }
            set forward [expr {$saved - [cost $c $head] - [cost $tail $d] + [cost $c $d]}]
            set backward [expr {$saved - [cost $c $tail] - [cost $head $d] + [cost $c $d]}]
        } else {
            set forward [expr {$saved - [cost $c $head]}]
            set backward [expr {$saved - [cost $c $tail]}]
        }
        foreach gain [list $forward $backward] flip {0 1} {
            if {$gain > $best_gain} {
                set best_gain $gain
                set best [list $c $flip 1]
            }
        }
        if {$j == 0} {
            foreach gain [list [expr {$saved - [cost $tail $c]}] [expr {$saved - [cost $head $c]}]] flip {0 1} {
                if {$gain > $best_gain} {
                    set best_gain $gain
                    set best [list $c $flip 0]
                }
            }
        }
    }
    if {$best eq ""} {
        return 0
    }
    lassign $best c flip behind
    set piece [lrange $path $first $last]
    if {$flip} {
        set piece [lreverse $piece]
    }
    set path [lreplace $path $first $last]
    set at [expr {[lsearch -exact -integer $path $c] + $behind}]
    set path [linsert $path $at {*}$piece]
    for {set k 0} {$k < $count} {incr k} {
        set position([lindex $path $k]) $k
    }
    return 1
}

# Fill the hop from the cell at i to the next one with a piece of the path from elsewhere: one that starts
# near the first cell and ends near the second, of either clock. Returns 1 if it moved.
proc order::bridge {path_name position_name i} {
    upvar 1 $path_name path $position_name position
    variable x
    variable y
    variable limit
    set count [llength $path]
    set a [lindex $path $i]
    set b [lindex $path $i+1]
    set reach [expr {1.5 * $limit}]
    set starts {}
    set ends {}
    foreach c $path {
        if {$c == $a || $c == $b} {
            continue
        }
        if {abs($x($c) - $x($a)) + abs($y($c) - $y($a)) <= $reach} {
            lappend starts $c
        }
        if {abs($x($c) - $x($b)) + abs($y($c) - $y($b)) <= $reach} {
            lappend ends $c
        }
    }
    set ab [cost $a $b]
    set best_gain 1e-6
    set best ""
    foreach c $starts {
        foreach d $ends {
            set first [expr {min($position($c), $position($d))}]
            set last [expr {max($position($c), $position($d))}]
            if {$last - $first > 300 || ($first <= $i + 1 && $last >= $i)} {
                continue
            }
            set saved 0.0
            if {$first > 0} {
                set saved [expr {$saved + [cost [lindex $path $first-1] [lindex $path $first]]}]
            }
            if {$last + 1 < $count} {
                set saved [expr {$saved + [cost [lindex $path $last] [lindex $path $last+1]]}]
            }
            if {$first > 0 && $last + 1 < $count} {
                set saved [expr {$saved - [cost [lindex $path $first-1] [lindex $path $last+1]]}]
            }
            set gain [expr {$saved + $ab - [cost $a $c] - [cost $d $b]}]
            if {$gain > $best_gain} {
                set best_gain $gain
                set best [list $first $last [expr {$position($c) > $position($d)}]]
            }
        }
    }
    if {$best eq ""} {
        return 0
    }
    lassign $best first last flip
    set piece [lrange $path $first $last]
    if {$flip} {
        set piece [lreverse $piece]
    }
    set path [lreplace $path $first $last]
    set at [expr {[lsearch -exact -integer $path $a] + 1}]
    set path [linsert $path $at {*}$piece]
    for {set k 0} {$k < $count} {incr k} {
        set position([lindex $path $k]) $k
    }
    return 1
}

proc order_chain {members} {
    global cells scan_hop_stitch_limit scan_hop_target
    namespace upvar order x x y y ring ring limit limit target target
    array unset x
    array unset y
    array unset ring
    set limit $scan_hop_stitch_limit
    set target $scan_hop_target
    set count [llength $members]
    set bin 5.0
    for {set i 0} {$i < $count} {incr i} {
        set name [lindex $members $i]
        set x($i) [dict get $cells $name x]
        set y($i) [dict get $cells $name y]
        set ring($i) [expr {[dict get $cells $name clock] eq "ring_clk"}]
        lappend grid([expr {int(floor($x($i) / $bin))}],[expr {int(floor($y($i) / $bin))}]) $i
    }

    # Keep the nearest neighbours of each cell
    for {set i 0} {$i < $count} {incr i} {
        set gx [expr {int(floor($x($i) / $bin))}]
        set gy [expr {int(floor($y($i) / $bin))}]
        set found {}
        for {set reach 1} {$reach <= 8 && [llength $found] < 16} {incr reach} {
            set found {}
            for {set dx -$reach} {$dx <= $reach} {incr dx} {
                for {set dy -$reach} {$dy <= $reach} {incr dy} {
                    if {[info exists grid([expr {$gx + $dx}],[expr {$gy + $dy}])]} {
                        foreach j $grid([expr {$gx + $dx}],[expr {$gy + $dy}]) {
                            if {$j != $i} {
                                lappend found [list [order::cost $i $j] $j]
                            }
                        }
                    }
                }
            }
        }
        set near($i) [lmap entry [lrange [lsort -real -index 0 $found] 0 15] {lindex $entry 1}]
    }

    # Make the neighbours mutual, so that a cell off on its own is still someone's neighbour
    for {set i 0} {$i < $count} {incr i} {
        foreach j $near($i) {
            if {$i ni $near($j)} {
                lappend extra($j) $i
            }
        }
    }
    foreach j [array names extra] {
        lappend near($j) {*}$extra($j)
    }

    # Walk to the nearest cell not yet taken
    set current 0
    set path [list 0]
    set taken(0) 1
    for {set step 1} {$step < $count} {incr step} {
        set best -1
        foreach j $near($current) {
            if {![info exists taken($j)]} {
                set best $j
                break
            }
        }
        if {$best < 0} {
            set best_cost inf
            for {set j 0} {$j < $count} {incr j} {
                if {![info exists taken($j)] && [set cost [order::cost $current $j]] < $best_cost} {
                    set best $j
                    set best_cost $cost
                }
            }
        }
        lappend path $best
        set taken($best) 1
        set current $best
    }

    for {set pass 0} {$pass < 30} {incr pass} {
        set improved 0
        for {set i 0} {$i < $count} {incr i} {
            set position([lindex $path $i]) $i
        }

        # Reverse a piece where that joins two near cells
        for {set i 0} {$i < $count - 1} {incr i} {
            set a [lindex $path $i]
            set b [lindex $path $i+1]
            foreach c $near($a) {
                set j $position($c)
                if {$j > $i + 1} {
                    set gain [expr {[order::cost $a $b] - [order::cost $a $c]}]
                    if {$j + 1 < $count} {
                        set d [lindex $path $j+1]
                        set gain [expr {$gain + [order::cost $c $d] - [order::cost $b $d]}]
                    }
                    set first [expr {$i + 1}]
                    set last $j
                } elseif {$j < $i && $j > 0} {
                    set d [lindex $path $j-1]
                    set gain [expr {[order::cost $a $b] + [order::cost $d $c] - [order::cost $c $b] - [order::cost $d $a]}]
                    set first $j
                    set last $i
                } else {
                    continue
                }
                if {$gain > 1e-6} {
                    set path [lreplace $path $first $last {*}[lreverse [lrange $path $first $last]]]
                    for {set k $first} {$k <= $last} {incr k} {
                        set position([lindex $path $k]) $k
                    }
                    set improved 1
                    set a [lindex $path $i]
                    set b [lindex $path $i+1]
                }
            }
        }

        # Carry a piece of one to three cells to a better place
        for {set length 1} {$length <= 3} {incr length} {
            for {set i 0} {$i + $length <= $count && $count > $length + 1} {incr i} {
                if {[order::carry path position near $i [expr {$i + $length - 1}]]} {
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    # Carry longer pieces away from hops over the limit
    # A group of cells that is cut off from the rest of its clock, as in a corner, needs a new place as a
    # whole, which may lie between cells of the other clock.
    for {set round 0} {$round < 50} {incr round} {
        set moved 0
        for {set i 0} {$i < $count - 1} {incr i} {
            set a [lindex $path $i]
            set b [lindex $path $i+1]
            if {$ring($a) != $ring($b) || abs($x($a) - $x($b)) + abs($y($a) - $y($b)) <= $limit} {
                continue
            }
            if {[order::bridge path position $i]} {
                set moved 1
            }
            for {set length 1} {$length <= 40 && !$moved} {incr length} {
                if {$i + $length < $count && [order::carry path position near [expr {$i + 1}] [expr {$i + $length}] 1]} {
                    set moved 1
                } elseif {$i - $length + 1 >= 0 && [order::carry path position near [expr {$i - $length + 1}] $i 1]} {
                    set moved 1
                }
            }
            if {$moved} {
                break
            }
        }
        if {!$moved} {
            break
        }
    }
    lmap i $path {lindex $members $i}
}

proc long_hops {members} {
    global cells scan_hop_stitch_limit
    set count 0
    for {set i 1} {$i < [llength $members]} {incr i} {
        set a [lindex $members $i-1]
        set b [lindex $members $i]
        if {[dict get $cells $a clock] eq [dict get $cells $b clock] && [distance $a $b] > $scan_hop_stitch_limit} {
            incr count
        }
    }
    return $count
}

# Cut the path into balanced chains
# The sweep gives each chain one stretch of the die, in which its cells are then ordered.
set total [llength $path]
set base [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    lappend chains [order_chain [lrange $path $start [expr {$start + $length - 1}]]]
    set start [expr {$start + $length}]
}

# Mend hops over the limit at the seams
# A stretch can end in a corner that its own cells reach only by a long hop. Such a chain and its neighbor
# are ordered as one and cut again at the same count, which keeps the balance.
for {set round 0} {$round < 3} {incr round} {
    set mended 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        if {![long_hops [lindex $chains $chain]]} {
            continue
        }
        foreach neighbor [list [expr {$chain + 1}] [expr {$chain - 1}]] {
            if {$neighbor < 0 || $neighbor >= $scan_chains} {
                continue
            }
            set first [expr {min($chain, $neighbor)}]
            set second [expr {max($chain, $neighbor)}]
            set before [expr {[long_hops [lindex $chains $first]] + [long_hops [lindex $chains $second]]}]
            set union [lsort -command {apply {{a b} {expr {$::ladder($a) - $::ladder($b)}}}} \
                [concat [lindex $chains $first] [lindex $chains $second]]]
            set joined [order_chain $union]
            set cut [llength [lindex $chains $first]]
            set head [lrange $joined 0 $cut-1]
            set tail [lrange $joined $cut end]
            if {[long_hops $head] + [long_hops $tail] < $before} {
                lset chains $first $head
                lset chains $second $tail
                incr mended
                break
            }
        }
    }
    if {!$mended} {
        break
    }
}

# End no chain on a flop that captures another clock
# Such a chain is turned round, or its last other cell is moved to its end.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    if {[dict get $cells [lindex $members end] captures]} {
        set members [lreverse $members]
    }
    set last [expr {[llength $members] - 1}]
    if {[dict get $cells [lindex $members $last] captures]} {
        set index $last
        while {$index >= 0 && [dict get $cells [lindex $members $index] captures]} {
            incr index -1
        }
        if {$index < 0} {
            error "chain $chain holds only flops that capture another clock"
        }
        set moved [lindex $members $index]
        set members [concat [lreplace $members $index $index] [list $moved]]
    }
    lset chains $chain $members
}

# Follow each synchronizer's first stage with its second stage
proc swap_hop_too_long {members where} {
    global cells scan_hop_stitch_limit
    set name [lindex $members $where]
    foreach neighbor [list [expr {$where - 1}] [expr {$where + 1}]] {
        if {$neighbor < 0 || $neighbor >= [llength $members]} {
            continue
        }
        set other [lindex $members $neighbor]
        if {[dict get $cells $other clock] eq [dict get $cells $name clock] && [distance $name $other] > $scan_hop_stitch_limit} {
            return 1
        }
    }
    return 0
}
# The first stage may feed nothing but its own second stage, so that flop must be the next cell of the chain.
# The second stage trades places with the cell that followed the first stage, which keeps every chain's length.
set second_stage {}
foreach name [dict keys $cells] {
    if {[regexp {^(.*)stage2_q} $name -> head]} {
        dict set second_stage $head $name
    }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    if {[regexp {stage1_q} [lindex $members end]]} {
        set members [lreverse $members]
        lset chains $chain $members
    }
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
        set name [lindex $members $index]
        if {![regexp {^(.*)stage1_q} $name -> head] || ![dict exists $second_stage $head]} {
            continue
        }
        set partner [dict get $second_stage $head]
        set next [lindex $members [expr {$index + 1}]]
        if {$next eq $partner} {
            continue
        }
        for {set other 0} {$other < $scan_chains} {incr other} {
            set where [lsearch -exact [lindex $chains $other] $partner]
            if {$where >= 0} {
                break
            }
        }
        set other_members [lindex $chains $other]
        lset other_members $where $next
        # Where the trade would leave the follower over the stitching limit from a neighbour of its own clock,
        # the second stage moves up from its place in the same chain instead.
        if {$other == $chain && [swap_hop_too_long $other_members $where]} {
            set members [lreplace $members $where $where]
            if {$where < $index} {
                incr index -1
            }
            set members [linsert $members [expr {$index + 1}] $partner]
            lset chains $chain $members
            puts "Scan: $partner moved up behind its first stage in chain $chain"
            continue
        }
        lset chains $other $other_members
        set members [lindex $chains $chain]
        lset members [expr {$index + 1}] $partner
        lset chains $chain $members
        puts "Scan: $partner now follows its first stage in chain $chain"
    }
}

# Wire the chains
# Each scan cell's QN feeds the next cell's SI, so a bit is inverted at every cell. Where the chain passes
# from one clock to the other, a lockup latch on the launching clock holds the bit through the high phase.
set lockup_master [$db findMaster $lockup_cell]
set definitions [open $build/scan_chains.tsv w]
puts $definitions "chain\tposition\tinstance\tkind\tclock"
set worst_hop 0.0
set long_hops {}
set lockups 0
set chain 0
foreach members $chains {
    set previous ""
    set position 0
    puts $definitions "$chain\tin\tscan_in\[$chain\]\tport\t-"
    foreach name $members {
        set inst [dict get $cells $name inst]
        set clock [dict get $cells $name clock]
        if {$previous eq ""} {
            set data_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        } else {
            set from [dict get $cells $previous inst]
            set data_net [[$from findITerm QN] getNet]
            if {$data_net eq "NULL"} {
                set data_net [odb::dbNet_create $block "scan_link_${chain}_$position"]
                [$from findITerm QN] connect $data_net
            }
            set hop [distance $previous $name]
            set from_clock [dict get $cells $previous clock]
            if {$from_clock eq $clock} {
                set worst_hop [expr {max($worst_hop, $hop)}]
                if {$hop > $scan_hop_stitch_limit} {
                    lappend long_hops [format "%s to %s, %.1f um" $previous $name $hop]
                }
            }
            if {$from_clock ne $clock} {
                set latch_name "scan_lockup_${chain}_$position"
                set latch [odb::dbInst_create $block $lockup_master $latch_name]
                [$latch findITerm D] connect $data_net
                [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
                set data_net [odb::dbNet_create $block "${latch_name}_q"]
                [$latch findITerm Q] connect $data_net
                set x [expr {([dict get $cells $previous x] + [dict get $cells $name x]) / 2.0}]
                set y [expr {([dict get $cells $previous y] + [dict get $cells $name y]) / 2.0}]
                $latch setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                $latch setPlacementStatus PLACED
                puts $definitions "$chain\t$position\t$latch_name\tlockup\t$from_clock"
                incr lockups
                incr position
            }
        }
        [$inst findITerm SI] connect $data_net
        puts $definitions "$chain\t$position\t$name\tscan\t$clock"
        set previous $name
        incr position
    }

    # Move the scan_out gate's data input from scan_in to the chain's tail
    set tail_net [[[dict get $cells $previous inst] findITerm QN] getNet]
    if {$tail_net eq "NULL"} {
        set tail_net [odb::dbNet_create $block "scan_tail_$chain"]
        [[dict get $cells $previous inst] findITerm QN] connect $tail_net
    }
    set gate [[net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
    while {[regexp {^BUF} [[$gate getMaster] getName]]} {
        set gate [[net_driver [[$gate findITerm A] getNet]] getInst]
    }
    set rewired 0
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [source_port [$iterm getNet]] ne "scan_in\[$chain\]"} {
            continue
        }
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $tail_net
        incr rewired

        # Remove port buffers that now drive nothing
        while {![llength [$old_net getBTerms]] && [llength [$old_net getITerms]] == 1} {
            set buffer [[net_driver $old_net] getInst]
            set next_net [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $old_net
            set old_net $next_net
        }
    }
    if {$rewired != 1} {
        error "scan_out\[$chain\] has no gate input from scan_in\[$chain\]"
    }
    puts $definitions "$chain\tout\tscan_out\[$chain\]\tport\t-"
    incr chain
}
close $definitions
global_connect

set lengths [lmap members $chains {llength $members}]
puts "Scan: $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] cells, $lockups lockup latches"
puts [format "Scan: longest hop %.1f um between cells of one clock" $worst_hop]
foreach hop $long_hops {
    puts "Scan: hop over the stitching limit from $hop"
}

# Guard the design for CI
check_constrained $build/6_scan_stitch.constraints.rpt
check_macros
check_supplies 0

write_db $build/6_scan_stitch.odb
write_def $build/6_scan_stitch.def
