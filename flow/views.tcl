# Gien-PRS abstract and parasitics

source flow/settings.tcl
set views $::env(VIEWS_DIR)

read_db $build/final.odb

# Write the abstract
write_abstract_lef $views/gien_prs.lef

# Extract the routed wires
# The kit's extraction rules hold a single process corner, so one SPEF serves both timing views.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/gien_prs.spef
