# llc_tag timing repair after the clock tree

set stage_input $::env(FLOW_BUILD)/4_cts.odb
set stage_parasitics placement
source $::env(FLOW_DIR)/open_corners.tcl

report_corners 4_cts

# Slew and capacitance first: the gate copies made with the tree hang on the
# scan enable and gate enable nets far from those nets' buffers (596 ps of slew
# on one copy's SE). scan_en is freed for this, as at placement.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# setup at the slow corner
# The margin covers the difference between placement estimates and global
# routing seen on the placed design.
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -verbose

# Hold at both corners, with the delay cells freed for it alone. Repair buffers
# the loads that need delay behind one new cell, so a fan-out shares it.
unset_dont_use [get_lib_cells $hold_cells]
set before_hold [instance_names]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 15 -verbose
set_dont_use [get_lib_cells $hold_cells]
name_hold_buffers $before_hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners 4_repair
report_clock_arrivals
report_hold_buffers
report_design_area

write_db $build/4_repair.odb
