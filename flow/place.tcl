# Global placement

source flow/settings.tcl
open_stage $build/4_scan_swap.odb

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_wns
report_tns

write_db $build/5_global_place.odb
