# llc_tag stage start with both corners

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/clock.tcl
set build $::env(FLOW_BUILD)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $build/reports

# slow and fast corners, three flavours each, with the macros' views in both
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${process}_nldm_2[12]*]] {
            read_liberty -corner $corner $lib
        }
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
}

# database of the stage before
read_db $stage_input
set_dont_use [get_lib_cells $dont_use_cells]

# wire estimates, with clock wires on M5
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Read the constraints once parasitics exist, since port budgets follow the
# clock tree's mean arrival.
proc load_parasitics {kind} {
    switch $kind {
        placement { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
        spef {
            read_spef -corner slow $::stage_spef
            read_spef -corner fast $::stage_spef
        }
        extract {
            extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
            write_spef $::stage_spef
            read_spef -corner slow $::stage_spef
            read_spef -corner fast $::stage_spef
        }
    }
}
if {$stage_parasitics eq "global_routing"} {
    estimate_parasitics -placement
} elseif {$stage_parasitics ni {spef extract}} {
    load_parasitics $stage_parasitics
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/func.sdc
if {$stage_parasitics ne "global_routing"} {
    load_parasitics $stage_parasitics
}

# Report setup and hold at each corner.
proc report_corners {stage} {
    global build
    foreach corner {slow fast} {
        puts [format "%s: %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $stage $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
    report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/reports/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_electrical.rpt
}
