# llc_tag eco2: the routed 1.2 database written out, extracted and reported,
# in a session of its own
#
# STAGE_ROUTED: the database of the clean routing round; STAGE_DATA: the nets
# to report, written by eco2.tcl.
set stage_input $::env(STAGE_ROUTED)
set stage_parasitics none
source $::env(FLOW_DIR)/open_corners.tcl
source $::env(STAGE_DATA)

# Write the database and DEF before extraction, which drops the router's
# patches.
check_placement -verbose
write_db $build/final.odb
write_def $build/final.def
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef

set stage_spef $build/final.spef
load_parasitics spef
read_sdc $::env(FLOW_DIR)/../constraints/func.sdc
load_parasitics spef
report_corners final
foreach name $report_nets {
    report_checks -through [get_nets $name] -path_delay min_max -format end
}
report_hold_buffers
report_design_area
