# Gien-PRS flow settings

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_DIR)
set synth_netlist $::env(SYNTH_DIR)/gien_prs.v

# Levels
# A metal-only ECO level keeps every setting of the level whose routed database it edits.
array set base_levels {
    gien_prs_s6_fast_eco1 gien_prs_s6_fast
}
set settings_level $::env(LEVEL)
if {[info exists base_levels($settings_level)]} {
    set settings_level $base_levels($settings_level)
}

# Mode files
# A level with a folder of its own here reads every mode from it; the others read the released files in
# constraints/. The 1.3 GHz grade's folder sets core_clk to 769.2 ps in func, capture and mbist.
array set mode_dirs {
    gien_prs_s6_fast constraints/gien_prs_s6_fast
}
set mode_dir constraints
if {[info exists mode_dirs($settings_level)]} {
    set mode_dir $mode_dirs($settings_level)
}
# Files that the sign-off configurations add to a mode after its own
array set mode_additions {
    func constraints/ring_handshake.sdc
    capture constraints/ring_handshake.sdc
    mbist constraints/ring_handshake.sdc
    shift constraints/scan_ports.sdc
}
proc mode_sdc {mode} {
    global mode_dir mode_additions
    return [list $mode_dir/$mode.sdc {*}[lindex [array get mode_additions $mode] 1]]
}
set flow_sdc [mode_sdc func]

set_thread_count $::env(THREADS)

# Kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef]
set lib_dir $platform/lib/NLDM
set liberty_files {}
foreach vt {RVT LVT SLVT} {
    lappend liberty_files \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend liberty_files $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib

# Cells barred from layout
# SLVT is kept back for the paths that still fail once the clock tree is built. The released levels bar it
# throughout; a level listed in slvt_levels may take it from the clock tree on, where repair reads the
# paths with the built tree.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_SL DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* ICG*}
set slvt_levels {gien_prs_s6_fast}
set slvt_after_tree [expr {$settings_level in $slvt_levels}]

# Floorplan
set utilization 0.47
set core_margin 1.08
# Each level's outline was fixed at its first synthesis from 47% of the synthesized area. The five-stage
# part has 517 rows of 5210 sites, a core of 281.34 x 139.59 um and a die of 283.50 x 141.75 um. The
# six-stage part has 569 rows of 5730 sites, a core of 309.42 x 153.63 um and a die of 311.58 x 155.79 um,
# which its 1.3 GHz grade keeps.
array set outlines {
    gien_prs    {517 5210}
    gien_prs_s6 {569 5730}
    gien_prs_s6_fast {569 5730}
}
set outline_rows {}
set outline_sites {}
if {[info exists outlines($settings_level)]} {
    lassign $outlines($settings_level) outline_rows outline_sites
}
set macro_halo 2.0
set edge_band_share 0.5
set pin_margin 2.0

# Power grid
set bump_pitch 50.0
set bump_pad 16.0
set mesh_width 0.48
set mesh_spacing 0.08
set mesh_pitch 1.12
set mesh_offset 0.28
# Pitch of M6 straps over the macros for a level that thins them; the others keep the core grid's 5.4 um
array set macro_m6_pitches {}
set macro_m6_pitch {}
if {[info exists macro_m6_pitches($settings_level)]} {
    set macro_m6_pitch $macro_m6_pitches($settings_level)
}

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Placement
set place_density 0.60
# A level may pull a clock gate and its enable gate to the input pin that enables it, for an input path
# that the gate's early clock leaves short. The 1.3 GHz grade does so for the input register's gate.
array set gates_at_pins {
    gien_prs_s6_fast {in_valid u_ingress.u_gate_input.u_icg}
}
set gate_at_pin {}
if {[info exists gates_at_pins($settings_level)]} {
    set gate_at_pin $gates_at_pins($settings_level)
}

# Spare cells
# A grid gives its first point, pitch, rows and macro clearance in um, and the count of clusters left once
# the points over macro columns are dropped. The specification's "Spare cells" section derives the grade's.
array set spare_grids {
    gien_prs_s6_fast {origin {3.986 37.895} pitch {15.714 20.0} rows 5 clearance 3.0 clusters 70}
}
array set spare_mixes {
    gien_prs_s6_fast {
        tielo TIELOx1_ASAP7_75t_R 1
        tiehi TIEHIx1_ASAP7_75t_R 1
        nand NAND2x1_ASAP7_75t_L 2
        nor NOR2x1_ASAP7_75t_L 2
        inv INVx2_ASAP7_75t_L 1
        and AND2x2_ASAP7_75t_L 1
        ao AO22x1_ASAP7_75t_L 1
        buf BUFx4_ASAP7_75t_R 1
    }
}
set spare_grid {}
set spare_mix {}
if {[info exists spare_grids($settings_level)]} {
    set spare_grid $spare_grids($settings_level)
    set spare_mix $spare_mixes($settings_level)
}

# Scan
set scan_chains 16
set scan_hop_limit 25.0
# Chains are ordered for shorter hops than the limit, since legalization still moves the cells.
set scan_hop_target 20.0
# Chains are stitched to a tighter limit than the check's, since legalization, the clock tree and repair
# still move the cells: one hop grew from 24.4 um at stitching to 25.2 um in the final layout.
set scan_hop_stitch_limit 22.0
set lockup_cell DLLx1_ASAP7_75t_R

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

proc read_libraries {} {
    global liberty_files
    foreach lib $liberty_files {
        read_liberty $lib
    }
}

proc set_layout_parasitics {} {
    global platform
    source $platform/setRC.tcl
    # The kit prices clock wires at 51 ohm/um, which fits no layer. Clock leaves run on M5 and M6.
    set_wire_rc -clock -layers {M5 M6}
    # The kit's LEF gives M8 and M9 no resistance, which stops any drop analysis. These are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Say which constraints a stage repairs to, with core_clk's period
proc report_constraints {files} {
    puts [format "Constraints: %s, core_clk at %.1f ps" [join $files {, }] [get_property [get_clocks core_clk] period]]
}

proc open_stage {db} {
    global flow_sdc dont_use_cells signal_layers clock_layers
    read_libraries
    read_db $db
    read_constraints $flow_sdc
    report_constraints $flow_sdc
    set_layout_parasitics
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

source flow/checks.tcl

# Modes and corners
# Stages from the clock tree on time the functional and the shift mode at the slow and fast corners in
# one session, so that repairs also see the scan paths' hold. The macros have a typical view only,
# which serves both corners.
set modes {func shift}
set corners {SS FF}

proc read_scene_libraries {} {
    global liberty_files modes corners
    foreach corner $corners {
        set libraries($corner) {}
    }
    foreach lib $liberty_files {
        if {[string match *fakeram* $lib]} {
            read_liberty $lib
            foreach corner $corners {
                lappend libraries($corner) $lib
            }
            continue
        }
        foreach corner $corners {
            set file [string map [list _SS_ _${corner}_] $lib]
            read_liberty $file
            lappend libraries($corner) $file
        }
    }
    foreach mode $modes {
        set_mode $mode
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
        }
    }
    set_mode [lindex $modes 0]
}

# Read each mode's constraints
# Behind the tree the port budgets count from the registers' mean clock arrival, which the constraints
# find once ::clock_tree_built is set and the wires are timed.
proc read_mode_constraints {} {
    global modes
    set files {}
    foreach mode $modes {
        set_mode $mode
        read_constraints [mode_sdc $mode]
        lappend files [mode_sdc $mode]
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
    }
    set_mode [lindex $modes 0]
    report_constraints $files
}

# Open a stage behind the clock tree, with its parasitics given as a command
proc open_clocked_stage {db parasitics} {
    global dont_use_cells signal_layers clock_layers slvt_after_tree
    read_scene_libraries
    read_db $db
    set_layout_parasitics
    set_dont_use $dont_use_cells
    if {$slvt_after_tree} {
        unset_dont_use *_SL
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    {*}$parasitics
    set ::clock_tree_built 1
    read_mode_constraints
}

# Extract the routed wires and read them into every scene
proc read_routed_parasitics {spef} {
    global platform modes corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach mode $modes {
        foreach corner $corners {
            read_spef -corner ${mode}_$corner $spef
        }
    }
}

# Clock tree
set clock_skew_limit 25.0
set macro_clock_lead 60.0
set macro_clock_buffer BUFx6f_ASAP7_75t_L
# Hold is repaired 8 ps past zero before routing, since the routed wires took up to 9 ps of it at FF.
set hold_margin 8.0

# Global route
set route_setup_margin 15.0
set route_slew_margin 15

# Detailed route
# Each Vt has fillers of its own implant, which the rows need wherever that Vt stands.
set filler_cells {}
foreach vt {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ECO
set eco_hold_margin 3.0
