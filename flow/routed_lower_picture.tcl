# Routed layout picture below the supply mesh

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $build/final.def

# Hide the fillers, the M8 and M9 mesh and the supply nets below it
# The rails and straps of M1 to M7 would cover the cells and the signal routes at this scale.
set options [list -display_option [list "Instances/Physical/Fill cell" false]]
foreach layer {M8 V8 M9} {
    lappend options -display_option [list "Layers/$layer" false]
}
foreach net {Power Ground} {
    lappend options -display_option [list "Nets/$net" false]
}
# Scale the die to 1100 pixels across, which keeps the file under 1 MB
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image {*}$options -resolution [expr {$width / 1100.0}] $build/gien_prs_routed_lower.png

# Draw a small copy for the README, 640 pixels across
save_image {*}$options -resolution [expr {$width / 640.0}] $build/gien_prs_routed_small.png
