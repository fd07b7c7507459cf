# llc_tag hand-off views
#
# One view a session (VIEW = ss, tt, ff, func or shift), from the finished layout
# in FLOW_BUILD, which is only read: every file written goes to VIEWS_DIR.

set build $::env(FLOW_BUILD)
set views $::env(VIEWS_DIR)
set view $::env(VIEW)
set platform_dir $::env(PLATFORM_DIR)
source $::env(FLOW_DIR)/settings.tcl
file mkdir $views

# one corner a session, so that no view takes another corner's delays
set process [dict get {ss SS tt TT ff FF func SS shift SS} $view]
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${process}_nldm_2\[12\]*]] {
        read_liberty $lib
    }
}
# The SRAM macros have only a typical view, which every corner takes.
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1

# Read the constraints of a mode. For a timing model, three changes, in a copy of
# the SDC in VIEWS_DIR:
# - no driving cell on any input: the model would count the driver's delay into
#   its arcs (about 25 ps on the clock port, into every arc; 6 to 46 ps, 16 on
#   average, into the data inputs' setup and hold at SS on the layout of runs/005),
#   and the top counts its own driver again, which hides hold misses there.
#   Without it the arcs start at the pin, and each pin's capacitance includes its
#   net inside the block, so the top's driver is timed on the load it really sees;
# - no set_case_analysis on scan_en, so that the model keeps scan_en's checks at
#   the scan flops and clock gates: the same Liberty serves the top in both modes,
#   and the top's own SDC holds scan_en where its mode needs it. Nothing else in
#   the model changes with it;
# - no port delays, which the model leaves out anyway, so that derate_checks can
#   set its own (sdc.tcl refuses to replace a delay with a reference pin).
proc read_mode {mode for_model} {
    global views
    set sdc $::env(FLOW_DIR)/../constraints/$mode.sdc
    if {$for_model} {
        set text [read [set file [open $sdc]]]
        close $file
        set driven [regsub -all -line {^set_driving_cell .*$} $text {} text]
        set held [regsub -all -line {^set_case_analysis [01] \[get_ports scan_en\]$} $text {} text]
        set delays [regsub -all -line {^set_(input|output)_delay .*$} $text {} text]
        if {$driven != 1 || $held != 1 || $delays == 0} {
            error "views: $sdc no longer has the one set_driving_cell, the one case analysis on scan_en and the port delays that views.tcl takes out"
        }
        set sdc $views/views_${mode}_model.sdc
        set file [open $sdc w]
        puts -nonewline $file $text
        close $file
    }
    read_sdc $sdc
    # Read the parasitics again, because a load that the constraints set is timed
    # wrongly until they are.
    read_spef $::build/final.spef
    # The tree is built: every arc of the model counts from the clock port, so
    # clock-to-output includes the insertion delay and the input checks the
    # arrival at the capturing registers.
    if {$for_model} {
        set_propagated_clock [all_clocks]
    }
}

# write_abstract_lef has no choice of layers or extent. With -bloat_occupied_layers
# it obstructs, on each layer that holds shapes, the bounding box of those shapes,
# implant layers too; on the layout of runs/005 that left a strip 2.1 um wide along
# the north edge open on every metal. finish_lef rewrites the tool's abstract,
# keeping its macro and pins, with one obstruction over the whole block on each
# routing layer from M1 to the block's top routing layer (max_routing_layer, M7),
# and none on M8 and M9, which the chip's grid uses.
proc finish_lef {raw lef} {
    global max_routing_layer
    set text [read [set file [open $raw]]]
    close $file
    if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
        error "views: $raw has no SIZE"
    }
    set tech [[ord::get_db] getTech]
    set top [[$tech findLayer $max_routing_layer] getRoutingLevel]
    set obstruction "  OBS\n"
    for {set level 1} {$level <= $top} {incr level} {
        foreach layer [$tech getLayers] {
            if {[$layer getRoutingLevel] == $level} {
                append obstruction "    LAYER [$layer getName] ;\n     RECT  0 0 $width $height ;\n"
            }
        }
    }
    append obstruction "  END\n"
    if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n[string map {\\ \\\\ & \\&} $obstruction]" text] != 1} {
        error "views: $raw has not one OBS section"
    }
    set file [open $lef w]
    puts $file "# llc_tag abstract, written by flow/views.tcl (make views) from the routed layout"
    puts -nonewline $file $text
    close $file
}

# write_timing_model leaves out every set_timing_derate of the SDC (the model is
# the same with and without them), so its input checks have no on-chip variation.
# The top's derate reaches the model's clock-to-output arcs, which hold clock and
# data paths alike, but not its setup and hold checks, which subtract one from the
# other: on the layout of runs/005 they read 70 ps better in setup at SS, and 23 ps
# better in hold at FF, than the block's own timing. derate_checks rewrites the
# model's setup and hold values at each input with those of the block's timing,
# derates included, measured from the clock pin with the input arriving with it
# and no uncertainty, as the model's own are. The delay arcs stay without
# variation, for the top's own derate.
proc derate_checks {model lib} {
    set clock [lindex [all_clocks] 0]
    set period [get_property $clock period]
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
    set inputs [all_inputs -no_clocks]
    set_input_delay 0 -clock $clock $inputs
    set checks [dict create]
    foreach port $inputs {
        foreach edge {rise fall} {
            set setup [get_property $port slack_max_$edge]
            set hold [get_property $port slack_min_$edge]
            if {$setup ne "" && abs($setup) < 1e20} {
                dict set checks [get_full_name $port] setup_rising ${edge}_constraint [expr {$period - $setup}]
            }
            if {$hold ne "" && abs($hold) < 1e20} {
                dict set checks [get_full_name $port] hold_rising ${edge}_constraint [expr {-$hold}]
            }
        }
    }
    set text [read [set file [open $model]]]
    close $file
    set pin ""
    set type ""
    set table ""
    set changed 0
    set largest 0.0
    set lines {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> name]} {
            set type $name
        } elseif {[regexp {^\s*(\w+)\s*\(scalar\)\s*\{} $line -> name]} {
            set table $name
        } elseif {[regexp {^(\s*values\(")([-0-9.eE+]+)("\);\s*)$} $line -> head value tail]
                  && [dict exists $checks $pin $type $table]} {
            set derated [dict get $checks $pin $type $table]
            set largest [expr {max($largest, abs($derated - $value))}]
            set line [format "%s%.5f%s" $head $derated $tail]
            incr changed
        }
        lappend lines $line
    }
    set text [join $lines "\n"]
    set note "llc_tag timing model, written by flow/views.tcl (make views) from the routed layout"
    if {[regsub {\n(\s*)comment\s*:\s*"";} $text "\n\\1comment : \"$note\";" text] != 1} {
        error "views: $model has no empty comment"
    }
    set file [open $lib w]
    puts -nonewline $file $text
    close $file
    puts [format "views: %d input checks of %d ports given the block's derates, the largest by %.1f ps" \
        $changed [dict size $checks] $largest]
}

switch $view {
    ss - tt - ff {
        read_mode func 1
        file mkdir $views/logs
        write_timing_model -library_name llc_tag_$view -cell_name llc_tag $views/logs/llc_tag_${view}_model.lib
        derate_checks $views/logs/llc_tag_${view}_model.lib $views/llc_tag_$view.lib
        puts "views: llc_tag_$view.lib"
    }
    func {
        read_mode func 0
        write_sdc -no_timestamp $views/llc_tag_func.sdc
        write_abstract_lef -bloat_occupied_layers $views/llc_tag_raw.lef
        finish_lef $views/llc_tag_raw.lef $views/llc_tag.lef
        file delete $views/llc_tag_raw.lef
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $views/llc_tag.v
        # copies dated now, so that make sees them as newer than the layout
        foreach {from to} [list $build/final.spef $views/llc_tag.spef $build/final.gds $views/llc_tag.gds] {
            file copy -force $from $to
            file mtime $to [clock seconds]
        }
        puts "views: llc_tag_func.sdc llc_tag.lef llc_tag.v llc_tag.spef llc_tag.gds"
    }
    shift {
        read_mode shift 0
        write_sdc -no_timestamp $views/llc_tag_shift.sdc
        puts "views: llc_tag_shift.sdc"
    }
}
