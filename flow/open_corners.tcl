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

# parasitics by kind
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

# Read the constraints between two loads of the parasitics. Port budgets count
# from the register at the mean clock arrival, which was picked without wires
# when the constraints came first (18 ps of setup hidden, runs/006), and a load
# that the constraints set is timed wrongly until the parasitics are read again.
# Global routing starts from placement estimates.
set ::clock_tree_built 1
set first_load [dict get {placement placement global_routing placement spef spef extract extract none none} $stage_parasitics]
load_parasitics $first_load
read_sdc $::env(FLOW_DIR)/../constraints/func.sdc
load_parasitics [expr {$first_load eq "extract" ? "spef" : $first_load}]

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
