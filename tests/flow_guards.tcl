# Flow guard test

source flow/settings.tcl
read_libraries
read_db $build/6_scan_stitch.odb
set block [ord::get_db_block]

set caught 0
proc expect_failure {what script} {
    puts "Guards: trying $what"
    if {[catch {uplevel 1 $script} message]} {
        puts "PASS  $what is caught: $message"
        incr ::caught
    } else {
        puts "FAIL  $what passes"
    }
}

expect_failure "a constraint that matches nothing" {
    read_constraints tests/cases/guard_unmatched.sdc
}

expect_failure "an unconstrained endpoint" {
    read_constraints tests/cases/guard_gaps.sdc
    check_constrained $build/guards.constraints.rpt
}

# Move one macro onto another
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
lassign [[lindex $macros 1] getLocation] x y
[lindex $macros 0] setPlacementStatus PLACED
[lindex $macros 0] setLocation $x $y
[lindex $macros 0] setPlacementStatus FIRM
expect_failure "an overlapping macro" {
    check_macros
}

# Take one cell off its ground
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst findITerm VSS] getNet] ne "NULL"} {
        [$inst findITerm VSS] disconnect
        break
    }
}
expect_failure "an unconnected supply pin" {
    check_supplies 0
}

if {$caught != 4} {
    error "$caught of 4 faults caught"
}
puts "Guards: all 4 faults caught"
