# Setup slack by class of path on a saved database, one mode at the slow corner
# CLASS_DB, CLASS_SPEF (or none for placement estimates), CLASS_SDC, CLASS_REPORT and CLASS_TITLE name the
# inputs, the report and the table's title. CLASS_SDC_NS=1 reads an SDC
# written in ns, such as the sign-off command's effective constraints, whose clocks are already propagated.

source flow/settings.tcl
source flow/path_classes.tcl
read_libraries
read_db $::env(CLASS_DB)
set_layout_parasitics
if {$::env(CLASS_SPEF) ne ""} {
    read_spef $::env(CLASS_SPEF)
    set ::clock_tree_built 1
} else {
    estimate_parasitics -placement
    set ::clock_tree_built 0
}
if {[info exists ::env(CLASS_SDC_NS)] && $::env(CLASS_SDC_NS)} {
    set_cmd_units -time ns -capacitance fF -resistance kohm
    read_sdc $::env(CLASS_SDC)
    set_cmd_units -time ps
} else {
    read_constraints $::env(CLASS_SDC)
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
report_path_class_table $::env(CLASS_REPORT) $::env(CLASS_TITLE)
