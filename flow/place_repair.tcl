# llc_tag electrical repair after global placement

set stage_input $::env(FLOW_BUILD)/3_global.odb
source $::env(FLOW_DIR)/open.tcl

# cells barred as in synthesis
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]

# port buffers
# buffer_ports skips inputs under case analysis, so scan_en gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_buffer -net_name scan_en_buffered

# Free scan_en while repairing slew and capacitance, so that its tree is built.
# It is held again for setup, because it never toggles at the functional clock.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]

# Repair setup at the slow corner with a margin, because the placement estimate
# read up to 90 ps better than the global route on the long sampler and victim nets.
repair_timing -setup -setup_margin 60 -verbose
report_design_area

write_db $build/3_repair.odb
