# llc_tag hand-off views

set build $::env(FLOW_BUILD)
set views $::env(VIEWS_DIR)
set view $::env(VIEW)
set platform_dir $::env(PLATFORM_DIR)
source $::env(FLOW_DIR)/settings.tcl
file mkdir $views

# one corner a session, so that no view takes another corner's delays
set process [dict get {ss SS ff FF func SS shift SS} $view]
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${process}_nldm_2\[12\]*]] {
        read_liberty $lib
    }
}
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1

# Read the constraints with the driving cell taken off the clock port, because
# the timing model would otherwise count it into every arc.
proc read_mode {mode clock_driver} {
    global build views
    set sdc $::env(FLOW_DIR)/../constraints/$mode.sdc
    if {!$clock_driver} {
        set text [read [set file [open $sdc]]]
        close $file
        regsub -all -line {^(set_driving_cell .*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text
        set sdc $build/views_${mode}_no_clock_driver.sdc
        set file [open $sdc w]
        puts -nonewline $file $text
        close $file
    }
    read_sdc $sdc
}

switch $view {
    ss - ff {
        read_mode func 0
        write_timing_model -library_name llc_tag_$view -cell_name llc_tag $views/llc_tag_$view.lib
        puts "views: llc_tag_$view.lib"
    }
    func {
        read_mode func 1
        write_sdc -no_timestamp $views/llc_tag_func.sdc
        write_abstract_lef -bloat_occupied_layers $views/llc_tag.lef
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $views/llc_tag.v
        file copy -force $build/final.spef $views/llc_tag.spef
        file copy -force $build/final.gds $views/llc_tag.gds
        puts "views: llc_tag_func.sdc llc_tag.lef llc_tag.v llc_tag.spef llc_tag.gds"
    }
    shift {
        read_mode shift 1
        write_sdc -no_timestamp $views/llc_tag_shift.sdc
        puts "views: llc_tag_shift.sdc"
    }
}
