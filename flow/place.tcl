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

estimate_parasitics -placement
report_wns
report_tns

write_db $build/5_global_place.odb
