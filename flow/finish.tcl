# llc_tag fill and supply connection

set stage_input $::env(FLOW_BUILD)/5_route.odb
set stage_parasitics none
source $::env(FLOW_DIR)/open_corners.tcl

# Fill with plain filler cells, because decap placed after routing can break
# spacing to the wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $build/6_fill.odb

# Extract after the database is written, since extraction rewrites the wires
# and the ECO round routes on the written ones.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_fill.spef
