# Well taps

source flow/settings.tcl
open_stage $build/2_pdn.odb

# Place taps and end caps
# The kit's tap reaches 30 um along a well. Taps alternate between rows, so a spacing of 25 um keeps every
# site within reach on both of its wells.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

write_db $build/3_taps.odb
