# Floorplan

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries
read_verilog $synth_netlist
link_design gien_prs
read_constraints $flow_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and macro areas
# Flops are counted at the size of their scan twin, which the scan step swaps in.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} $name -> vt]} {
        set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core
# The die is twice as wide as tall and the core sits one margin inside it.
# With R rows of height h the core is (2Rh + 2m) by Rh, which gives R from the area that the utilization asks for.
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set a [expr {2.0 * $row_height * $row_height}]
set b [expr {2.0 * $core_margin * $row_height}]
set sized_rows [expr {round((-$b + sqrt($b * $b + 4.0 * $a * $core_target)) / (2.0 * $a))}]
set sized_sites [expr {round((2.0 * $sized_rows * $row_height + 2.0 * $core_margin) / $site_width)}]
puts "Outline: the area asks for $sized_rows rows of $sized_sites sites; the frozen outline has $outline_rows of $outline_sites"

# Use the outline frozen with the RTL
if {$outline_rows eq ""} {
    error "level $::env(LEVEL) has no frozen outline; freeze $sized_rows rows of $sized_sites sites in flow/settings.tcl"
}
set rows $outline_rows
set sites $outline_sites
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, %d rows of %d sites" \
    $die_width $die_height $core_width $core_height $rows $sites]
puts [format "Outline: cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Find the macros by master and stage
set wide {}
set narrow {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {g_stage\\?\[(\d+)\\?\]} [$inst getName] -> stage]} {
        continue
    }
    if {$master eq "fakeram_256x128"} {
        lappend wide [list $stage $inst]
    } elseif {$master eq "fakeram_256x64"} {
        lappend narrow [list $stage $inst]
    }
}
set wide [lmap pair [lsort -integer -index 0 $wide] {lindex $pair 1}]
set narrow [lmap pair [lsort -integer -index 0 $narrow] {lindex $pair 1}]
set stages [llength $wide]
if {$stages == 0 || [llength $narrow] != $stages} {
    error "expected one 256x128 and one 256x64 macro per stage, found [llength $wide] and [llength $narrow]"
}

# Lay out the columns
# Each stage's band of logic lies west of its macro column. The ingress band at the west edge and the
# output band at the east edge are each a share of a stage band.
set macro_width [expr {double([[[lindex $wide 0] getMaster] getWidth]) / $dbu}]
set column_width [expr {$macro_width + 2.0 * $macro_halo}]
set band_width [expr {($core_width - $stages * $column_width) / ($stages + 2.0 * $edge_band_share)}]
puts [format "Columns: %d of %.2f um, stage bands %.2f um, edge bands %.2f um" \
    $stages $column_width $band_width [expr {$edge_band_share * $band_width}]]

# Place the macros
# A stage's 256x128 stands against the north edge and its 256x64, mirrored about x, against the south edge,
# both with their pins to the west. The rd_out pins then face the channel between them.
# The x position is held to the site grid and the y position to the M4 tracks of the pins.
set m4_pitch 0.048
set m4_offset 0.012
set pin_offset 0.060
set gaps {}
set gap_left $core_left
for {set k 0} {$k < $stages} {incr k} {
    set column_left [expr {$core_left + ($edge_band_share + $k + 1) * $band_width + $k * $column_width}]
    set x [expr {$core_left + round(($column_left + $macro_halo - $core_left) / $site_width) * $site_width}]
    lappend gaps [list $gap_left [expr {$x - $macro_halo}]]
    set gap_left [expr {$x + $macro_width + $macro_halo}]

    set inst [lindex $wide $k]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set y [expr {$core_top - $height}]
    set y [expr {floor(($y + $pin_offset - $m4_offset) / $m4_pitch) * $m4_pitch + $m4_offset - $pin_offset}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact

    set inst [lindex $narrow $k]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set y $core_bottom
    set y [expr {ceil(($y + $height - $pin_offset - $m4_offset) / $m4_pitch) * $m4_pitch + $m4_offset - $height + $pin_offset}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX -exact
}
lappend gaps [list $gap_left $core_right]

# Fix the macros and keep cells off their edges
foreach inst [concat $wide $narrow] {
    set box [$inst getBBox]
    set x1 [expr {max($core_left, double([$box xMin]) / $dbu - $macro_halo)}]
    set y1 [expr {max($core_bottom, double([$box yMin]) / $dbu - $macro_halo)}]
    set x2 [expr {min($core_right, double([$box xMax]) / $dbu + $macro_halo)}]
    set y2 [expr {min($core_top, double([$box yMax]) / $dbu + $macro_halo)}]
    create_blockage -region [list $x1 $y1 $x2 $y2]
    $inst setPlacementStatus FIRM
}
cut_rows -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins
# Each interface takes its edge: the window bus the west, the vector the east, the ring, TAP and scan ports
# the gaps between the macro columns on the north, and the core clock and reset the middle of the south.
proc port_names {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            regexp {\[(\d+)\]$} $name -> bit
            lappend found [list [regsub {\[\d+\]$} $name {}] [expr {[info exists bit] ? $bit : 0}] $name]
            unset -nocomplain bit
        }
    }
    lmap entry [lsort -integer -decreasing -index 1 [lsort -index 0 $found]] {lindex $entry 2}
}

proc place_pin_row {names edge from to layers} {
    global die_width die_height
    set count [llength $names]
    set step [expr {($to - $from) / max(1, $count)}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west  {set location [list 0 $along]}
            east  {set location [list $die_width $along]}
            north {set location [list $along $die_height]}
            south {set location [list $along 0]}
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# The placer reports every pin that it moves onto a track.
suppress_message PPL 70

set window_bus [concat [port_names in_valid] [port_names in_port*] [port_names in_length*] [port_names in_window*]]
set vector [concat [port_names out_valid] [port_names out_error*] [port_names out_payload_offset*] [port_names out_vector*]]
place_pin_row $window_bus west [expr {$core_bottom + $pin_margin}] [expr {$core_top - $pin_margin}] {M4 M6}
place_pin_row $vector east [expr {$core_bottom + $pin_margin}] [expr {$core_top - $pin_margin}] {M4 M6}

# Share the north gaps
# Ring input pins go to the west gap beside node 0 and ring output pins to the east gap beside the last node.
# The TAP and the scan controls take the middle gap. Chain i of the scan chains runs through the i-th
# sixteenth of the die from west to east, so its pins go to the gap nearest that place.
set north {}
foreach gap $gaps {
    lappend north {}
}
set middle [expr {[llength $gaps] / 2}]
lset north 0 [concat [port_names ring_clk] [port_names ring_rst_n] [port_names ring_in_valid] [port_names ring_in_data*]]
lset north end [concat [port_names ring_out_valid] [port_names ring_out_data*]]
lset north $middle [concat [port_names tap_*] [port_names scan_en] [port_names scan_mode]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set x [expr {$core_left + ($chain + 0.5) * $core_width / $scan_chains}]
    set nearest 0
    set distance inf
    set index 0
    foreach gap $gaps {
        lassign $gap left right
        set gap_distance [expr {max(0.0, $left - $x, $x - $right)}]
        if {$gap_distance < $distance} {
            set nearest $index
            set distance $gap_distance
        }
        incr index
    }
    lset north $nearest [concat [lindex $north $nearest] [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
}
foreach gap $gaps names $north {
    lassign $gap left right
    place_pin_row $names north [expr {$left + $pin_margin}] [expr {$right - $pin_margin}] {M5 M7}
}

set clock_x [expr {$die_width / 2.0}]
place_pin_row [list core_clk core_rst_n] south [expr {$clock_x - 1.0}] [expr {$clock_x + 1.0}] {M5}

write_db $build/1_floorplan.odb
