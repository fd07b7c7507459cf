# llc_tag global routing

set stage_input $::env(FLOW_BUILD)/4_repair.odb
set stage_parasitics global_routing
source $::env(FLOW_DIR)/open_corners.tcl

# Give each tie output its own cell beside its load, since one tie cell drove
# a few hundred constant pins.
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
repair_design
detailed_placement

# pin access and global route on M2 to M7
pin_access
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_report_file $build/reports/5_groute_congestion.rpt -verbose
load_parasitics global_routing
report_corners 5_groute_before

# Repair what the routed parasitics show, and reroute the nets that moved.
# Slew is repaired to 20% under the limit, because extraction after detailed
# routing read up to 5.5% more than global routing on 11 pins (runs/004), and
# 331 ps on a placement buffer's far load that repair had left (runs/014).
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
set before_hold [instance_names]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 15
set_dont_use [get_lib_cells $hold_cells]
name_hold_buffers $before_hold
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_groute_congestion_repair.rpt

# The kit states no antenna rules, so this finds nothing unless the LEFs change.
set antennas [check_antennas -report_file $build/reports/5_groute_antennas.rpt]
if {$antennas > 0} {
    repair_antennas -iterations 5 -ratio_margin 20
    check_antennas -report_file $build/reports/5_groute_antennas_after.rpt
}

check_placement -verbose
load_parasitics global_routing
report_corners 5_groute
report_clock_arrivals
report_hold_buffers
report_design_area

write_db $build/5_groute.odb
