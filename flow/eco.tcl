# llc_tag last repairs on the routed database

set stage_input $::env(FLOW_BUILD)/6_fill.odb
set stage_parasitics extract
set stage_spef $::env(FLOW_BUILD)/6_fill.spef
source $::env(FLOW_DIR)/open_corners.tcl
set block [ord::get_db_block]

report_corners 6_fill
set failing 0
foreach corner {slow fast} {
    foreach side {max min} {
        if {[sta::worst_slack -corner $corner -$side] < 0} {
            set failing 1
        }
    }
}
set file [open $build/reports/6_fill_electrical.rpt]
set electrical [regexp -all {VIOLATED} [read $file]]
close $file
puts "eco: $electrical slew, capacitance and fanout violations"
if {$electrical > 0} {
    set failing 1
}

# Repair on extracted parasitics, then reroute only the nets whose pins were
# added, resized or moved. The round is off unless ECO_REPAIR is 1, because its
# incremental global route re-guided every net and detailed routing then
# rerouted the whole block without converging (runs/004).
set repair_round [expr {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "1"}]
if {$failing && !$repair_round} {
    puts "eco: violations remain, repair round not run (ECO_REPAIR is not 1)"
}
if {$failing && $repair_round} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    remove_fillers
    global_route -start_incremental

    # Free scan_en for slew and capacitance, as at placement.
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 15 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin 0 -repair_tns 100
    set before_hold [instance_names]
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 15
    set_dont_use [get_lib_cells $hold_cells]
    name_hold_buffers $before_hold

    # Lock the cells that kept their master, so that legalising moves only new
    # and resized ones.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set touched {}
    foreach inst [$block getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    puts "eco: rerouting [dict size $touched] nets"
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $build/reports/6_eco_congestion.rpt
    detailed_route -output_drc $build/reports/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
}

# Write the database and DEF before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
report_corners final
report_clock_arrivals
report_hold_buffers
report_design_area
