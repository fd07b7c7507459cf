# llc_tag detailed placement

set stage_input $::env(FLOW_BUILD)/3_repair.odb
source $::env(FLOW_DIR)/open.tcl

detailed_placement
optimize_mirroring

# Add the spare islands in the sites left free, each island's inputs tied low.
source $::env(FLOW_DIR)/spares.tcl
add_spare_islands
check_placement -verbose
write_db $build/3_place.odb

# Record the chains again, since repair buffered some of their nets.
source $::env(FLOW_DIR)/scan_chains.tcl
write_scan_chains $build/scan_chains.txt $scan_chains

# timing at the slow corner
file mkdir $build/reports
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build/reports/3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/3_place_electrical.rpt
report_design_area

# congestion from a global route that is not kept
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
global_route -allow_congestion -verbose -congestion_report_file $build/reports/3_place_congestion.rpt

# timing again with the global route's parasitics
estimate_parasitics -global_routing
report_tns
report_wns
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build/reports/3_place_setup_grt.rpt
