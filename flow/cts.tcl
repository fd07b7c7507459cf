# llc_tag clock tree

set stage_input $::env(FLOW_BUILD)/3_place.odb
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/clock.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use [get_lib_cells $dont_use_cells]

# gates
set unit_gates {}
set stage_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[[[$inst findITerm CLK] getNet] getName] eq "clk"} {
        lappend unit_gates $inst
    } else {
        lappend stage_gates $inst
    }
}
puts "cts: [llength $unit_gates] unit gates, [llength $stage_gates] stage gates"

# Swap the gates to the clock buffers' flavour. The unit gates get a stronger
# drive, because each feeds a long wire from the clock pin into the core.
foreach inst $unit_gates {
    $inst swapMaster [[ord::get_db] findMaster $unit_gate_master]
}
foreach inst $stage_gates {
    $inst swapMaster [[ord::get_db] findMaster $stage_gate_master]
}

# Put the unit gates in a row just inside the core above the clock pin.
set clock_pin [[$block findBTerm clk] getBBox]
set root_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMin] + round(2.0 * $dbu)}]
set offset [expr {-round(1.5 * $dbu) * ([llength $unit_gates] - 1)}]
foreach inst $unit_gates {
    $inst setLocation [expr {$root_x + $offset}] $root_y
    $inst setPlacementStatus PLACED
    incr offset [expr {round(3.0 * $dbu)}]
}

# Clone each stage gate whose registers spread over the band, so that every
# copy feeds a compact tree. One gate fed 546 registers over 350 um, and its
# tree set the latest arrival of the whole clock.
foreach inst $stage_gates {
    lappend stage_gates {*}[clone_gate_by_region $inst]
}
puts "cts: [llength $stage_gates] stage gates after cloning"

# Put each stage gate at the centroid of its registers.
foreach inst $stage_gates {
    lassign [load_centroid [[$inst findITerm GCLK] getNet]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
build_scan_enable_tree [concat $unit_gates $stage_gates]
detailed_placement

# Fix the gates, or the tree builder moves them.
foreach inst [concat $unit_gates $stage_gates] {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "cts: %s %s at %.2f %.2f" [$inst getName] [[[$inst findITerm GCLK] getNet] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Take the macro clock pins off their nets, so that the tree builder does not
# put them on a macro tree of their own. They are hung on the register tree after.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] macro clock pins held off the tree"

# tree
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -sink_clustering_buffer $clock_leaf_buffer \
    -distance_between_buffers $clock_buffer_distance -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
trim_delay_chains

# Hang each macro clock pin on its unit gate's tree, at the buffer output that
# arrives closest to, and no later than, the earliest register that launches the
# macro's address, enables or write data.
attach_macro_clocks $macro_clocks $macro_clock_margin

# legalise the tree buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_arrivals

write_db $build/4_cts.odb
