# Power grid

source flow/settings.tcl
open_stage $build/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# Bump mesh
# Signals stop at M7, so M8 and M9 carry only the supply. Narrow straps at a tight pitch cover most of
# each layer, feed every M7 strap every pitch, and put many straps of each net under every bump's pad.
# Straps under 0.5 um wide keep the technology's plain spacing rule.
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own M6 to M7 cuts stand closer than the kit's via spacing allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# pdngen's own M8 to M9 cuts break the kit's rules in the GDS.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# M5 straps cross each macro and land on its M4 supply stripes.
# The grid's halo is half that of the rows, so the core straps still reach the first rail beside a macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} -halo [expr {$macro_halo / 2.0}]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Thin M6 over the macros
# Over a macro column M6 is the only east-west signal layer below the mesh. M6 straps of the macro grid
# replace the core grid's there, at a wider pitch.
if {$macro_m6_pitch ne ""} {
    add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch $macro_m6_pitch -offset 0.513
    add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Record the bump feed points
# Bumps stand on a square grid centred on the die, VDD and VSS in a checkerboard. Each bump feeds every
# strap of its net that runs under its pad, at five points along the pad's height.
set die [$block getDieArea]
set columns [expr {int(double([$die dx]) / $dbu / $bump_pitch)}]
set bump_rows [expr {int(double([$die dy]) / $dbu / $bump_pitch)}]
set first_x [expr {double([$die dx]) / $dbu / 2.0 - ($columns - 1) * $bump_pitch / 2.0}]
set first_y [expr {double([$die dy]) / $dbu / 2.0 - ($bump_rows - 1) * $bump_pitch / 2.0}]

proc strap_centers {net_name layer_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set centers {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                lappend centers [expr {double([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    lsort -real -unique $centers
}
set straps(VDD) [strap_centers VDD M9]
set straps(VSS) [strap_centers VSS M9]
set sources [open $build/power_sources.toml w]
puts $sources "# Bump feed points for \[power\] sources, layer, x and y in um"
foreach net {VDD VSS} parity {0 1} {
    set points {}
    set bumps 0
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $bump_rows} {incr j} {
            if {($i + $j) % 2 != $parity} {
                continue
            }
            set x [expr {$first_x + $i * $bump_pitch}]
            set y [expr {$first_y + $j * $bump_pitch}]
            set under 0
            foreach center $straps($net) {
                if {abs($center - $x) > ($bump_pad - $mesh_width) / 2.0} {
                    continue
                }
                incr under
                for {set along -2} {$along <= 2} {incr along} {
                    lappend points [format {["M9", %.3f, %.3f]} $center [expr {$y + $along * $bump_pad / 4.0}]]
                }
            }
            if {$under == 0} {
                error "no $net strap under the bump at ($x, $y)"
            }
            incr bumps
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "Bumps: $net fed at [llength $points] points under $bumps bumps"
}
close $sources

write_db $build/2_pdn.odb
