# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $build/7_detail_place.def

# Hide the grid and the cells' own layers, so that the placement stays visible
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image {*}$options -resolution 0.25 $build/gien_prs.png
