# Gien-PRS timing view of one corner

source flow/settings.tcl
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# Read this corner's libraries alone
# With both corners in one session, the fast model takes the slow corner's clock-to-output.
foreach lib $liberty_files {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $build/final.odb
read_spef $views/gien_prs.spef

# Time the built tree
# The constraints leave out the board's driving cell, since the model would count it into every arc.
set ::clock_tree_built 1
read_constraints $build/views_timing.sdc
set_propagated_clock [all_clocks]
puts [format "Timing: corner %s, worst setup %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the model
write_timing_model -library_name gien_prs_$corner -cell_name gien_prs $views/gien_prs_$corner.lib
puts "Views: timing model of corner $corner written"
