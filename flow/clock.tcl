# llc_tag clock tree settings and procedures

# cells barred as in synthesis
set dont_use_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}

# Build the tree from the fastest flavour, since two gate levels and a
# 400 um spread leave little of the insertion limit.
set unit_gate_master ICGx4_ASAP7_75t_SL
set stage_gate_master ICGx2_ASAP7_75t_SL
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_leaf_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_buffer_distance 50
set clock_cluster_size 12
set clock_cluster_diameter 20

# Macro clock pins arrive this much ahead of their earliest launching register, in ps.
set macro_clock_margin 5.0

# Macro clock pins arrive no earlier than this much before the latest flop, in
# ps, so that skew over flops and macros keeps inside its 80 ps limit. Routing
# took the macro feeds up to 32 ps below their placement estimate and the flops 7,
# and one sampler group ended 81 ps before the latest flop.
set macro_clock_floor 45.0

# A group that arrives up to this much after its target is left as it is, in ps.
# Taking a tap one level up for a 1 ps miss made one group 31 ps early.
set macro_clock_tolerance 10.0

# Macro clock pins closer than this share one buffer, in um.
set macro_group_reach 20.0

# macro clock feeds: a repeater every span (um), each about the delay given (ps)
set macro_group_buffer BUFx12_ASAP7_75t_SL
set macro_repeater BUFx12_ASAP7_75t_SL
set macro_delay_cell BUFx2_ASAP7_75t_SL
set macro_repeat_span 60.0
set macro_repeat_delay 25.0
set macro_delay_step 15.0

# Stage gates whose registers spread wider than this, or number more, are
# cloned so that each copy clocks one region (um, sinks). A copy is not made
# for fewer registers than the smallest region.
set region_span 100.0
set region_sinks 160
set region_min_sinks 40

# A macro that stands between registers of one region, and covers at least
# half of their extent across the split, divides the region at its centre.
# Returns {axis position} or {} when no macro stands between them.
proc macro_between {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set low(1) [tcl::mathfunc::min {*}$xs]
    set high(1) [tcl::mathfunc::max {*}$xs]
    set low(2) [tcl::mathfunc::min {*}$ys]
    set high(2) [tcl::mathfunc::max {*}$ys]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set lower(1) [$box xMin]
        set upper(1) [$box xMax]
        set lower(2) [$box yMin]
        set upper(2) [$box yMax]
        foreach {axis other} {1 2 2 1} {
            if {$lower($axis) <= $low($axis) || $upper($axis) >= $high($axis)} continue
            set extent [expr {$high($other) - $low($other)}]
            set overlap [expr {min($upper($other), $high($other)) - max($lower($other), $low($other))}]
            if {$overlap >= 0.5 * $extent} {
                return [list $axis [expr {($lower($axis) + $upper($axis)) / 2}]]
            }
        }
    }
    return {}
}

# Split sinks {iterm x y} into regions: first at any macro that stands
# between them, since a tree wire around a macro was the latest branch, then
# by halving the longer side at the median until each region is small enough.
# at_macros 0 leaves the macros out.
proc split_region {sinks span_limit count_limit min_count {at_macros 1}} {
    set cut [expr {$at_macros ? [macro_between $sinks] : {}}]
    if {$cut ne {}} {
        lassign $cut axis position
        set before {}
        set after {}
        foreach sink $sinks {
            if {[lindex $sink $axis] < $position} {
                lappend before $sink
            } else {
                lappend after $sink
            }
        }
        return [concat \
            [split_region $before $span_limit $count_limit $min_count] \
            [split_region $after $span_limit $count_limit $min_count]]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count [llength $sinks]
    if {$count < 2 * $min_count} {
        return [list $sinks]
    }
    if {$count <= $count_limit && $width + $height <= $span_limit * $dbu} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {$count / 2}]
    return [concat \
        [split_region [lrange $sorted 0 [expr {$half - 1}]] $span_limit $count_limit $min_count $at_macros] \
        [split_region [lrange $sorted $half end] $span_limit $count_limit $min_count $at_macros]]
}

# Clone a stage gate once for each region of its registers beyond the first.
# Each copy takes the same clock, enable and test enable, and drives a new net.
# Returns the copies.
proc clone_gate_by_region {gate} {
    global region_span region_sinks region_min_sinks
    set block [ord::get_db_block]
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![[[$iterm getInst] getMaster] isSequential]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] == 0} {
        return {}
    }
    set regions [split_region $sinks $region_span $region_sinks $region_min_sinks]
    set copies {}
    set index 0
    foreach region [lrange $regions 1 end] {
        incr index
        set name "[$gate getName]_region$index"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} {
            set net [[$gate findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$copy findITerm $pin] connect $net
            }
        }
        set net [odb::dbNet_create $block "[$output getName]_region$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $region {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        lappend copies $copy
    }
    puts [format "cts: %s split into %d regions of %s registers" [$gate getName] [llength $regions] \
        [join [lmap region $regions {llength $region}] ", "]]
    return $copies
}

# scan enable tree to the clock gates: at most this many pins a buffer, within
# this half-perimeter (um) at the leaves, twice that a level up
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 6
set scan_enable_span 80.0

# Feed the gates' test enables from a tree of their own, built from the leaves
# up with a buffer at the centre of each region, and its root on the net of the
# scan_en port buffer. Left to repair, the copies hung on far buffers of the
# register scan enable, and one test enable had 294 ps of slew (runs/005).
proc build_scan_enable_tree {gates} {
    global scan_enable_buffer scan_enable_fanout scan_enable_span
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $scan_enable_buffer]
    set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
    if {[llength $port_loads] != 1} {
        error "cts: scan_en has [llength $port_loads] loads, not its port buffer alone"
    }
    set source [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]

    set sinks {}
    set old_nets {}
    foreach gate $gates {
        set iterm [$gate findITerm SE]
        lassign [$iterm getAvgXY] found x y
        dict set old_nets [[$iterm getNet] getName] 1
        $iterm disconnect
        lappend sinks [list $iterm $x $y]
    }

    # Remove the repair buffers that fed only test enables.
    set removed 0
    set queue [dict keys $old_nets]
    while {[llength $queue] > 0} {
        set queue [lassign $queue name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set inst [$driver getInst]
        lappend queue [[[$inst findITerm A] getNet] getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
    puts "cts: $removed buffers that fed only test enables removed"
    set level 0
    set buffers 0
    while {[llength $sinks] > 1} {
        incr level
        set next {}
        set index 0
        set span [expr {$scan_enable_span * 2 ** ($level - 1)}]
        foreach region [split_region $sinks $span $scan_enable_fanout 1 0] {
            set sum_x 0
            set sum_y 0
            foreach sink $region {
                incr sum_x [lindex $sink 1]
                incr sum_y [lindex $sink 2]
            }
            set x [expr {$sum_x / [llength $region]}]
            set y [expr {$sum_y / [llength $region]}]
            set name scan_enable_${level}_$index
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm Y] connect $net
            foreach sink $region {
                [lindex $sink 0] connect $net
            }
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
            incr buffers
        }
        set sinks $next
    }
    [lindex $sinks 0 0] connect $source
    puts "cts: scan enable tree of $buffers buffers in $level levels to [llength $gates] gates"
}

# Centroid {x y} of a net's input pins, or {} when none is placed.
proc load_centroid {net} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc sta_pin {inst_name pin_name} {
    return [sta::find_pin "$inst_name/$pin_name"]
}

proc late_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        return ""
    }
    return $value
}

# Nets of one gate's tree, down to the registers and the next gates, each with
# its driving pin as {inst pin x y}.
proc tree_nets {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] ok x y
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
        if {$loads > 0} {
            dict set found [$net getName] [list [[$driver getInst] getName] [[$driver getMTerm] getName] $x $y]
        }
    }
    return $found
}

# Clock pins of the flip-flops whose outputs reach a macro's inputs.
proc launching_clock_pins {inst_name} {
    set inputs {}
    foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [sta_pin $inst_name [[$iterm getMTerm] getName]]
        }
    }
    set pins {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend pins [sta_pin [$inst getName] CLK]
        }
    }
    return $pins
}

# Make a buffer at a point, driving a new clock net.
proc clock_buffer {name master x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $buffer
}

# Feed a group buffer from a tree net: repeaters every macro_repeat_span along
# the way, then delay cells just ahead of the group buffer.
proc feed_group {index source_net sx sy gx gy delays} {
    global macro_repeater macro_delay_cell macro_repeat_span
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set group_buffer [$block findInst "macro_clock_buffer_$index"]

    # Remove the old feed.
    set net [[$group_buffer findITerm A] getNet]
    while {$net ne "NULL" && [string match "macro_clock_feed_${index}_*" [[[$net getFirstOutput] getInst] getName]]} {
        set inst [[$net getFirstOutput] getInst]
        set upstream [[$inst findITerm A] getNet]
        [$group_buffer findITerm A] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
        [$group_buffer findITerm A] connect $net
    }
    [$group_buffer findITerm A] disconnect

    set length [expr {abs($gx - $sx) + abs($gy - $sy)}]
    set repeaters [expr {int($length / ($macro_repeat_span * $dbu))}]
    set net [$block findNet $source_net]
    set stage 0
    for {set step 1} {$step <= $repeaters} {incr step} {
        set fraction [expr {double($step) / ($repeaters + 1)}]
        set buffer [clock_buffer "macro_clock_feed_${index}_$stage" $macro_repeater \
            [expr {round($sx + ($gx - $sx) * $fraction)}] [expr {round($sy + ($gy - $sy) * $fraction)}]]
        [$buffer findITerm A] connect $net
        set net [[$buffer findITerm Y] getNet]
        incr stage
    }
    for {set step 0} {$step < $delays} {incr step} {
        set buffer [clock_buffer "macro_clock_feed_${index}_$stage" $macro_delay_cell \
            [expr {$gx - round(($step + 1) * 1.0 * $dbu)}] $gy]
        [$buffer findITerm A] connect $net
        set net [[$buffer findITerm Y] getNet]
        incr stage
    }
    [$group_buffer findITerm A] connect $net
    return $repeaters
}

proc attach_macro_clocks {macro_clocks margin} {
    global macro_group_buffer macro_group_reach macro_repeat_span macro_repeat_delay macro_delay_step \
        macro_clock_tolerance macro_clock_floor
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    report_worst_slack -max

    # Group nearby pins of one domain.
    set groups {}
    foreach entry $macro_clocks {
        lassign $entry inst_name pin_name net_name
        lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] ok x y
        set placed 0
        set index 0
        foreach group $groups {
            lassign $group domain gx gy members
            if {$domain eq $net_name && abs($gx - $x) + abs($gy - $y) < $macro_group_reach * $dbu} {
                lappend members [list $inst_name $pin_name $x $y]
                set sum_x 0
                set sum_y 0
                foreach member $members {
                    incr sum_x [lindex $member 2]
                    incr sum_y [lindex $member 3]
                }
                set count [llength $members]
                lset groups $index [list $domain [expr {$sum_x / $count}] [expr {$sum_y / $count}] $members]
                set placed 1
                break
            }
            incr index
        }
        if {!$placed} {
            lappend groups [list $net_name $x $y [list [list $inst_name $pin_name $x $y]]]
        }
    }
    puts "cts: [llength $macro_clocks] macro clock pins in [llength $groups] groups"

    # The latest flop, for the floor under every target.
    set latest_flop 0.0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set arrival [late_arrival [sta_pin [$inst getName] CLK]]
        if {$arrival ne "" && $arrival > $latest_flop} {
            set latest_flop $arrival
        }
    }
    puts [format "cts: latest flop %.1f ps, macro clock floor %.1f ps" $latest_flop [expr {$latest_flop - $macro_clock_floor}]]

    # Target per group from its launching registers, and the taps of its
    # unit gate's register tree. The gate's own output is left out, because a
    # long feed there would slow every branch behind it.
    set plans {}
    set index 0
    foreach group $groups {
        lassign $group domain gx gy members
        set earliest ""
        set inst_names [lsort -unique [lmap member $members {lindex $member 0}]]
        foreach inst_name $inst_names {
            foreach pin [launching_clock_pins $inst_name] {
                set arrival [late_arrival $pin]
                if {$arrival eq ""} continue
                if {$earliest eq "" || $arrival < $earliest} {
                    set earliest $arrival
                }
            }
        }
        if {$earliest eq ""} {
            error "cts: no launching register found for $inst_names"
        }
        set target [expr {max($earliest - $margin, $latest_flop - $macro_clock_floor)}]
        set candidates {}
        dict for {net_name driver} [tree_nets [$block findNet $domain]] {
            if {$net_name eq $domain} continue
            lassign $driver driver_inst driver_pin dx dy
            set arrival [late_arrival [sta_pin $driver_inst $driver_pin]]
            if {$arrival eq ""} continue
            set length [expr {(abs($dx - $gx) + abs($dy - $gy)) / double($dbu)}]
            set repeaters [expr {int($length / $macro_repeat_span)}]
            set span [expr {$length / ($repeaters + 1)}]
            set estimate [expr {$arrival + ($repeaters + 1) * ($macro_repeat_delay + 0.00166 * $span * $span)}]
            lappend candidates [list $net_name $estimate $dx $dy]
        }
        set candidates [lsort -real -index 1 $candidates]
        set choice [lindex $candidates 0]
        foreach candidate $candidates {
            if {[lindex $candidate 1] <= $target} {
                set choice $candidate
            }
        }
        dict set plans $index [list $target $choice 0]
        incr index
    }

    # Build each feed, then add delay cells where the timer reads a pin too
    # early, or take a tap one level up where it reads one too late.
    set index 0
    foreach group $groups {
        lassign $group domain gx gy members
        set buffer [clock_buffer "macro_clock_buffer_$index" $macro_group_buffer $gx $gy]
        foreach member $members {
            [[$block findInst [lindex $member 0]] findITerm [lindex $member 1]] connect [[$buffer findITerm Y] getNet]
        }
        lassign [dict get $plans $index] target choice delays
        lassign $choice source_net estimate sx sy
        feed_group $index $source_net $sx $sy $gx $gy $delays
        incr index
    }
    for {set round 0} {$round < 8} {incr round} {
        estimate_parasitics -placement
        report_worst_slack -max
        set changed 0
        set index 0
        foreach group $groups {
            lassign $group domain gx gy members
            lassign [dict get $plans $index] target choice delays
            lassign $choice source_net estimate sx sy
            set latest ""
            foreach member $members {
                set arrival [late_arrival [sta_pin [lindex $member 0] [lindex $member 1]]]
                if {$latest eq "" || $arrival > $latest} {
                    set latest $arrival
                }
            }
            puts [format "cts: round %d macro_clock_buffer_%d %s from %s with %d delay cells, arrival %.1f ps, target %.1f ps" \
                $round $index $domain $source_net $delays $latest $target]
            set wanted $delays
            if {$latest > $target + $macro_clock_tolerance && $delays > 0} {
                set wanted [expr {max(0, $delays - int(ceil(($latest - $target) / $macro_delay_step)))}]
            } elseif {$latest < $target - $macro_delay_step} {
                set wanted [expr {$delays + int(($target - $latest) / $macro_delay_step)}]
            } elseif {$latest > $target + $macro_clock_tolerance} {
                # Take the driver's input net, one level nearer the gate, and
                # the gate's own output last: two weight-table groups fed from
                # the tree's first delay buffer still arrived 30 to 58 ps late.
                set driver [[[$block findNet $source_net] getFirstOutput] getInst]
                set input [$driver findITerm A]
                set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
                if {$upstream ne "NULL"} {
                    lassign [[$upstream getFirstOutput] getAvgXY] ok ux uy
                    set choice [list [$upstream getName] 0 $ux $uy]
                    lassign $choice source_net estimate sx sy
                    set wanted -1
                }
            }
            if {$wanted != $delays} {
                set wanted [expr {max(0, $wanted)}]
                feed_group $index $source_net $sx $sy $gx $gy $wanted
                dict set plans $index [list $target $choice $wanted]
                incr changed
            }
            incr index
        }
        if {$changed == 0} break
    }
}

# Late arrival at the slow corner over flops and macro clock pins, by group.
# Clock sinks below a net, through buffers and gates: {pin arrival} of each
# flip-flop and macro clock pin.
proc sinks_below {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![string match ICG* [$master getName]] && ([$master isSequential] || [$master isBlock])} {
                set arrival [late_arrival [sta_pin [$inst getName] [[$iterm getMTerm] getName]]]
                if {$arrival ne ""} {
                    lappend found [list "[$inst getName]/[[$iterm getMTerm] getName]" $arrival]
                }
                continue
            }
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return $found
}

# Take delay buffers out of the branch of the latest sink, lowest first, while
# the branch stays no earlier than the earliest sink elsewhere. The builder
# balances each gate's branch against the deepest one, and the input-stage
# gate ended 9 delay buffers down at 345.9 ps, the latest arrival (runs/005).
proc trim_delay_chains {} {
    set block [ord::get_db_block]
    set removed 0
    while {1} {
        set all [sinks_below [$block findNet clk]]
        set latest [lindex [lsort -real -decreasing -index 1 $all] 0]
        set earliest [lindex [lsort -real -index 1 $all] 0 1]
        lassign [split [lindex $latest 0] /] inst_name pin_name
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        set candidate ""
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set driver [[$net getFirstOutput] getInst]
            if {[string match delaybuf_* [$driver getName]]} {
                set candidate $driver
                break
            }
            set input [expr {[$driver findITerm A] ne "NULL" ? [$driver findITerm A] : [$driver findITerm CLK]}]
            set net [$input getNet]
        }
        if {$candidate eq ""} break

        set input_net [[$candidate findITerm A] getNet]
        set output_net [[$candidate findITerm Y] getNet]
        set delay [expr {[late_arrival [sta_pin [$candidate getName] Y]] - [late_arrival [sta_pin [$candidate getName] A]]}]
        set branch [sinks_below $output_net]
        set in_branch {}
        foreach sink $branch {
            dict set in_branch [lindex $sink 0] 1
        }
        set others {}
        foreach sink $all {
            if {![dict exists $in_branch [lindex $sink 0]]} {
                lappend others [lindex $sink 1]
            }
        }
        set branch_low [tcl::mathfunc::min {*}[lmap sink $branch {lindex $sink 1}]]
        set others_low [tcl::mathfunc::min {*}$others]
        set others_high [tcl::mathfunc::max {*}$others]
        if {$branch_low - $delay < $others_low || [lindex $latest 1] <= $others_high} break

        foreach iterm [$output_net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        puts [format "cts: %s removed, %.1f ps, from the branch of %s at %.1f ps" [$candidate getName] $delay \
            [lindex $latest 0] [lindex $latest 1]]
        odb::dbInst_destroy $candidate
        odb::dbNet_destroy $output_net
        estimate_parasitics -placement
        incr removed
    }
    puts "cts: $removed delay buffers removed"
}

proc report_clock_arrivals {} {
    report_worst_slack -max
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set arrival [late_arrival [sta_pin [$inst getName] CLK]]
        if {$arrival ne ""} {
            dict lappend groups flops $arrival
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
            set arrival [late_arrival [sta_pin [$inst getName] [[$iterm getMTerm] getName]]]
            if {$arrival ne ""} {
                dict lappend groups [[$inst getMaster] getName] $arrival
            }
        }
    }
    set all {}
    dict for {group values} $groups {
        lappend all {*}$values
        puts [format "clock: %-20s %5d sinks, arrival %6.1f to %6.1f ps" $group [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts [format "clock: insertion %.1f ps, skew %.1f ps over %d sinks" $high [expr {$high - $low}] [llength $all]]
}

# repair margins after the tree, in ps
set cts_setup_margin 40.0
set hold_margin 15.0
set hold_cells {*/HB*xp67_ASAP7_75t_*}

# Name the cells that hold repair added holdN, whatever the resizer called
# them, so that they can be told from every other buffer.
proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

proc name_hold_buffers {before} {
    set block [ord::get_db_block]
    set number 0
    foreach inst [$block getInsts] {
        if {[regexp {^hold([0-9]+)$} [$inst getName] -> value]} {
            set number [expr {max($number, $value)}]
        }
    }
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] || [regexp {^hold[0-9]+$} $name]} continue
        if {![regexp {^(BUF|HB|DLY)} [[$inst getMaster] getName]]} continue
        $inst rename hold[incr number]
        incr renamed
    }
    puts "hold: $renamed new cells named holdN"
}

proc report_hold_buffers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set hold 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cells [expr {$cells + $area}]
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            set hold [expr {$hold + $area}]
            incr count
        }
    }
    puts [format "hold: %d buffers, %.1f of %.1f um2 cell area, %.2f%%" $count $hold $cells [expr {100.0 * $hold / $cells}]]
}

# routing
set route_adjustment 0.3
set route_setup_margin 10.0
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO round margins, in ps. Hold repair may not take setup below the setup
# margin. The flow's timer and sign-off agree within 0.2 ps on one database
# (runs/006), so the margin covers the nets that the round reroutes.
set eco_hold_margin 5.0
set eco_setup_margin 10.0
