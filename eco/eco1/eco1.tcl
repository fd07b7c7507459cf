# llc_tag eco1: counter clear on the 1.0 layout

set stage_input $::env(ECO_START)
set stage_parasitics none
source $::env(FLOW_DIR)/open_corners.tcl
source $::env(ECO_DIR)/spares.tcl
source $::env(ECO_CONES)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers

# Registers by the name that synthesis gave them, without the cell suffix
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set name [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]
    dict set registers [regsub {\$_\w+_$} $name ""] $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the changed registers and the middle of them.
set sum_x 0
set sum_y 0
foreach root $cone_roots {
    lassign $root register pin net
    if {![dict exists $registers $register]} {
        error "eco1: changed register $register is not in the layout"
    }
    lassign [centre [dict get $registers $register]] x y
    incr sum_x $x
    incr sum_y $y
}
set middle [list [expr {$sum_x / [llength $cone_roots]}] [expr {$sum_y / [llength $cone_roots]}]]

# Map each boundary net to the register output that drives it. Where repair has
# buffered that output, take the net of the buffer nearest the changed
# registers, to avoid a long new wire from a distant driver (rst_q).
proc buffered_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} {
                lappend nets $output
            }
        }
    }
    return $nets
}

set leaf_nets {}
foreach leaf $cone_leaves {
    lassign $leaf net kind reference pin
    if {$kind ne "register"} {
        error "eco1: boundary net $net is a $kind, which this stage does not connect"
    }
    if {![dict exists $registers $reference]} {
        error "eco1: boundary register $reference is not in the layout"
    }
    set output [[[dict get $registers $reference] findITerm $pin] getNet]
    set best $output
    set best_distance inf
    foreach candidate [buffered_nets $output] {
        foreach iterm [$candidate getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            lassign [centre [$iterm getInst]] x y
            set distance [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]
            if {$distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
    }
    dict set leaf_nets $net $best
}
puts "eco1: [dict size $leaf_nets] boundary nets mapped to register outputs"

# Copy the cone gates, with new nets inside the cones.
proc cone_net {name} {
    global block leaf_nets
    if {[dict exists $leaf_nets $name]} {
        return [dict get $leaf_nets $name]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

set new_cells {}
foreach gate $cone_gates {
    lassign $gate name master_name synth_name connections
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect [cone_net $net]
    }
    lappend new_cells $inst
}

# Move each changed register's D pin to its new cone, keeping the old nets to sweep.
set old_nets {}
foreach root $cone_roots {
    lassign $root register pin net
    set iterm [[dict get $registers $register] findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [cone_net $net]
}
puts "eco1: [llength $new_cells] gates copied, [llength $cone_roots] register inputs moved"

# Remove the gates left driving nothing, back from the old D nets. Nets go by
# name, because one can be queued twice and destroyed in between.
set removed {}
while {[llength $old_nets] > 0} {
    set net [$block findNet [lindex $old_nets 0]]
    set old_nets [lrange $old_nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set driver NULL
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        } else {
            set loaded 1
        }
    }
    if {$loaded} continue
    if {$driver ne "NULL"} {
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential] || [$driver isDoNotTouch]} continue
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm getIoType] eq "INPUT" && ![$input isSpecial]} {
                lappend old_nets [$input getName]
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}
puts "eco1: [llength $removed] gates removed"

# Place each new gate among its neighbours, by a few rounds of averaging, from
# the middle of the changed registers.
set position {}
foreach inst $new_cells {
    dict set position [$inst getName] $middle
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set name [$neighbour getName]
                if {[dict exists $position $name]} {
                    lappend points [dict get $position $name]
                } elseif {[$other getIoType] eq "OUTPUT" || [$iterm getIoType] eq "OUTPUT"} {
                    lappend points [centre $neighbour]
                }
            }
        }
        if {[llength $points] == 0} continue
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        dict set position [$inst getName] [list $x $y]
    }
}
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Legalise with every start cell locked.
proc legalise {} {
    global block start_cells
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalise

# Add the spare islands in the sites left free, then legalise again.
set spares [add_spare_islands]
set new_cells [concat $new_cells $spares]
legalise

# Repair only the new cells and nets: every start cell and net is held.
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set new 0
    foreach iterm [$net getITerms] {
        if {![dict exists $start_cells [[$iterm getInst] getName]]} {
            set new 1
            break
        }
    }
    if {!$new} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
load_parasitics placement
read_sdc $::env(FLOW_DIR)/../constraints/func.sdc
load_parasitics placement
report_corners eco1_placed
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin
set before_hold [instance_names]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
set_dont_use [get_lib_cells $hold_cells]
name_hold_buffers $before_hold
report_corners eco1_repaired
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
legalise

# Count what changed against the start.
set changed {}
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $start_cells $name]} {
        if {[regexp {^FILLER} [[$inst getMaster] getName]]} continue
        incr added
        lappend changed $inst
        continue
    }
    set before [dict get $start_cells $name]
    if {$before eq $now} continue
    if {[lindex $before 0] ne [lindex $now 0]} {
        incr resized
    } else {
        incr moved
    }
    lappend changed $inst
}
puts "eco1: $added cells added, [llength $removed] removed, $resized resized, $moved moved"
set file [open $build/removed_cells.txt w]
puts $file [join [lsort $removed] \n]
close $file

# Take the guide and neighbour procedures of the 1.0 ECO round, whose file stays
# as released.
set file [open $::env(FLOW_DIR)/eco.tcl]
set round_text [read $file]
close $file
foreach name {add_pin_box_guides neighbour_nets} {
    if {![regexp "\nproc $name \{.*?\n\}\n" $round_text body]} {
        error "eco1: flow/eco.tcl no longer defines $name"
    }
    eval $body
}

# Reroute every net on a new or changed cell, with guides over its pins.
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    add_pin_box_guides $net
}

# Reroute the nets on cells within 1 um of a new cell too, since their wires can
# cover its pins and stop detailed routing (DRT-1231).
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
puts "eco1: [dict size $touched] nets on changed cells and $cleared neighbour nets rerouted"
set file [open $build/rerouted_nets.txt w]
puts $file [join [lsort [concat [dict keys $touched] [dict keys $near]]] \n]
close $file

detailed_route -output_drc $build/reports/eco1_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose

# Write the database and DEF before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef

# Read the constraints again between two loads of the parasitics, as every stage
# does, since port budgets count from a register picked with the wires loaded.
set stage_spef $build/final.spef
load_parasitics spef
read_sdc $::env(FLOW_DIR)/../constraints/func.sdc
load_parasitics spef
report_corners final
report_hold_buffers
report_design_area
