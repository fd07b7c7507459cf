# llc_tag last repairs on the routed database

set stage_input $::env(FLOW_BUILD)/6_fill.odb
# Parasitics from the fill stage's extraction. Extracting in this session
# rewrites every wire, and detailed routing then reworked the whole block
# (267,211 violations at 20% of the first pass, runs/005).
set stage_parasitics spef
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

# Guides for a net whose pins changed: its old guides, if any, and the box of
# its pins widened by one routing cell, on M1 (pin access) to M4, snapped
# outward to the global routing grid.
proc add_pin_box_guides {net} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    if {[llength $boxes] == 0} {
        return
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set die [$block getDieArea]
    set gx0 [$die xMin]
    set gy0 [$die yMin]
    set gx1 [$die xMax]
    set gy1 [$die yMax]
    # the grid lines around the box, then one step further out
    foreach x $xs { if {$x <= $x0} { set gx0 $x } }
    foreach y $ys { if {$y <= $y0} { set gy0 $y } }
    foreach x [lreverse $xs] { if {$x >= $x1} { set gx1 $x } }
    foreach y [lreverse $ys] { if {$y >= $y1} { set gy1 $y } }
    set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set gx0 [expr {max([$die xMin], $gx0 - $step_x)}]
    set gy0 [expr {max([$die yMin], $gy0 - $step_y)}]
    set gx1 [expr {min([$die xMax], $gx1 + $step_x)}]
    set gy1 [expr {min([$die yMax], $gy1 + $step_y)}]
    set m2 [$tech findLayer M2]
    foreach name {M1 M2 M3 M4} {
        set layer [$tech findLayer $name]
        set via_layer [expr {$name eq "M1" ? $m2 : $layer}]
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $gx0 $gy0 $gx1 $gy1] 0
    }
}

# Signal nets other than clocks on cells within reach (um) of a changed cell
proc neighbour_nets {changed reach} {
    set block [ord::get_db_block]
    set margin [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst $changed {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        foreach area $boxes {
            lassign $area ax0 ay0 ax1 ay1
            if {$x1 < $ax0 || $x0 > $ax1 || $y1 < $ay0 || $y0 > $ay1} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                if {[$net getSigType] eq "CLOCK"} continue
                dict set nets [$net getName] $net
            }
            break
        }
    }
    return $nets
}

# Put each new hold cell at the centroid of its loads. Without wire estimates
# for new nets, hold repair left a delay cell beside an input port driving the
# whole wire to the port's buffer: 373 ps of slew, 249 ps of delay at SS and a
# setup miss of 13.6 ps (runs/005). At its loads it drives a short stub, and the
# long wire stays with the stronger driver before it.
proc move_hold_buffers_to_loads {before} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        if {![regexp {^(BUF|HB|DLY)} [[$inst getMaster] getName]]} continue
        set centroid [load_centroid [[$inst getFirstOutput] getNet]]
        if {$centroid eq {}} continue
        lassign $centroid x y
        lassign [$inst getLocation] old_x old_y
        if {abs($x - $old_x) + abs($y - $old_y) < 5 * $dbu} continue
        $inst setLocation $x $y
        incr moved
    }
    puts "eco: $moved hold cells moved to their loads"
}

# Repair on extracted parasitics, then reroute only the nets whose pins were
# added, resized or moved. The round runs when ECO_REPAIR is 1, which the
# Makefile sets.
set repair_round [expr {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "1"}]
if {$failing && !$repair_round} {
    puts "eco: violations remain, repair round not run (ECO_REPAIR is not 1)"
}
if {$failing && $repair_round} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    # The global router keeps no state in the database, and in a fresh session
    # its incremental mode routed no nets; the round then stopped in detailed
    # routing (runs/005). The round therefore leaves the router out: untouched
    # nets keep their guides and wires, and each touched net gets guides over
    # its pins' box.
    remove_fillers

    # Free scan_en for slew and capacitance, as at placement.
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 15 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
    set before_hold [instance_names]
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -max_buffer_percent 15
    set_dont_use [get_lib_cells $hold_cells]
    name_hold_buffers $before_hold
    move_hold_buffers_to_loads $before_hold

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
    set changed {}
    foreach inst [$block getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
        lappend changed $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    puts "eco: [llength $changed] cells added, resized or moved, [dict size $touched] nets rerouted"
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        add_pin_box_guides $net
    }

    # A pin beside a changed cell can lose its access point, and detailed routing
    # then stops (DRT-1231, on a scan input next to a hold buffer). The wires of
    # nets on cells within 1 um of a changed cell are rerouted too, within their
    # own guides.
    set near [neighbour_nets $changed 1.0]
    set cleared 0
    dict for {name net} $near {
        if {[dict exists $touched $name]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "eco: wires of $cleared nets within 1 um of a changed cell cleared"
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
