# llc_tag detailed routing

set stage_input $::env(FLOW_BUILD)/5_groute.odb
set stage_parasitics none
source $::env(FLOW_DIR)/open_corners.tcl

detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/5_route_antennas.rpt

write_db $build/5_route.odb
