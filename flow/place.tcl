# Global placement

source flow/settings.tcl
open_stage $build/4_scan_swap.odb

# A congestion study may run the placer from another seed (make place PLACE_SEED=2, in a build folder of its
# own); the layout itself keeps the placer's default.
set seed {}
if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
    set seed [list -random_seed $::env(PLACE_SEED)]
}
global_placement -timing_driven -routability_driven -density $place_density {*}$seed

# Pull the input clock gate to its pin
if {[llength $gate_at_pin]} {
    lassign $gate_at_pin pin_name gate_name
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pin_box [[lindex [[$block findBTerm $pin_name] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$pin_box xMin], [$core xMin]) + 3 * $dbu}]
    set y [expr {min(max([$pin_box yMin], [$core yMin] + 3 * $dbu), [$core yMax] - 3 * $dbu)}]
    set gate [$block findInst $gate_name]
    set moved [list $gate]
    foreach driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $gate_name/ENA]] -filter "direction == output"]] {
        lappend moved [$block findInst [get_full_name $driver]]
    }
    foreach inst $moved {
        $inst setLocation $x $y
    }
    puts [format "Placement: %s and its enable gate moved to (%.1f, %.1f) um beside %s" $gate_name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $pin_name]
}

# Place the spare cells of a level that has them
if {$spare_grid ne ""} {
    source flow/spares.tcl
    place_spare_cells
}

estimate_parasitics -placement
report_wns
report_tns

write_db $build/5_global_place.odb
