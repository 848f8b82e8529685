# Gien-PRS synthesis

set out $::env(SYNTH_DIR)
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

set_thread_count $::env(THREADS)

# Read the slow corner in RVT and LVT
# The kit's cells go first, since the first file sets the units. SLVT is left to layout.
foreach vt {RVT LVT} {
    read_liberty \
        $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libs/fakeram_256x128.lib $libs/fakeram_256x64.lib
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Bar cells
# Every rising flop must become DFFHQNx1, which the scan step swaps for SDFHx1. The other flops have no scan
# twin. Scan flops come from the scan step and clock gates from the RTL's own wrapper, never from synthesis.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQx4_* DFFLQNx2_* DFFLQNx3_* DFFASRHQNx1_*
    DHLx* DLLx*
    SDF* ICG*
}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL, package first, with the level's defines
set defines {}
foreach define $::env(RTL_DEFINES) {
    lappend defines -define $define
}
read_rtl -top gien_prs {*}$defines {*}$::env(RTL_FILES)
# The level's functional mode file, which make passes: the released one, or a grade's own
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $::env(SYNTH_SDC)

# Keep the clock gates that the RTL places
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/gien_prs.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
