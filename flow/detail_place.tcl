# Detailed placement

source flow/settings.tcl
source flow/report.tcl
source flow/path_classes.tcl
open_stage $build/6_scan_stitch.odb

# Buffer the scan enable and the nets that stitching lengthened
# scan_en is held by case analysis in the flow's mode, so it needs -case_ports to get its tree.
estimate_parasitics -placement
repair_design -case_ports

detailed_placement
check_placement -verbose
check_supplies 1

# Report timing on placement parasitics with ideal clocks
estimate_parasitics -placement
report_path_classes $build/7_detail_place.timing.rpt
report_vt_mix $build/7_detail_place.vt.rpt
report_path_class_table $build/7_detail_place.classes.rpt "placed, func at SS, ideal clocks"
puts "Timing: worst setup slack [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps"

write_db $build/7_detail_place.odb
write_def $build/7_detail_place.def
write_verilog $build/7_detail_place.v
