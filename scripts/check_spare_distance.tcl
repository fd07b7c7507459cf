# llc_tag spare island reach and use

source [file join [file dirname [info script]] check_common.tcl]

set check spare_distance
set limit 30.0
set share_low 0.9
set share_high 2.5

set database [setting CHECK_DB $flow_build/final.odb]
if {![file exists $database]} {
    cannot_run $check "database $database does not exist"
}
puts "$check: reading $database"
read_design $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sort cells into islands and logic
set cell_area 0.0
set spare_area 0.0
set logic {}
set islands {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} continue
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[string match spare_* $name]} {
        if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> island kind number]} {
            cannot_run $check "cell $name is named as a spare but not as spare_<island>_<kind>_<n>"
        }
        if {[$inst getPlacementStatus] eq "UNPLACED"} {
            cannot_run $check "spare $name is not placed"
        }
        set spare_area [expr {$spare_area + $area}]
        dict lappend islands $island [list $kind $x $y $area $inst]
        continue
    }
    if {[$inst getPlacementStatus] eq "UNPLACED"} {
        cannot_run $check "logic cell $name is not placed"
    }
    lappend logic $name $x $y
}
if {[llength $logic] == 0} {
    cannot_run $check "$database holds no logic cell"
}
set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "%s: %d logic cells, %d islands, spares %.2f um2 of %.2f um2 cell area" \
    $check [expr {[llength $logic] / 3}] [dict size $islands] $spare_area $cell_area]

# Print the first few problems of one kind and count the rest.
proc report_problems {check title problems} {
    if {[llength $problems] == 0} {
        return 1
    }
    puts "$check: [llength $problems] $title"
    foreach problem [lrange $problems 0 19] {
        puts "$check:   $problem"
    }
    if {[llength $problems] > 20} {
        puts "$check:   and [expr {[llength $problems] - 20}] more"
    }
    return 0
}

# Classify each spare as used or free. A spare is used when its output drives
# a net with a load, or when one of its inputs is on a net other than its
# island's tie net. The TIELO drives that net and is not counted as a spare.
set unmarked {}
set tie_faults {}
set input_faults {}
set spare_total 0
set used_total 0
set kind_totals {}
set kind_used {}
set island_use {}
foreach island [lsort -dictionary [dict keys $islands]] {
    set tie_name spare_${island}_tie
    set tie [$block findNet $tie_name]
    if {$tie eq "NULL"} {
        lappend tie_faults "island $island has no net $tie_name"
    } elseif {![$tie isDoNotTouch]} {
        lappend unmarked "net $tie_name"
    }

    set used {}
    set left {}
    set tie_cells 0
    foreach member [dict get $islands $island] {
        lassign $member kind x y area inst
        set name [$inst getName]
        if {![$inst isDoNotTouch]} {
            lappend unmarked "cell $name"
        }

        # check the tie driver
        if {$kind eq "tielo"} {
            incr tie_cells
            set driven 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getName] eq $tie_name} {
                    set driven 1
                }
            }
            if {!$driven} {
                lappend tie_faults "$name does not drive $tie_name"
            }
            continue
        }

        # look at the inputs and the output's loads
        set is_used 0
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL"} {
                    lappend input_faults "input $pin of $name has no net"
                } elseif {[$net getName] ne $tie_name} {
                    set is_used 1
                    if {[regexp {^spare_[0-9]+_tie$} [$net getName]]} {
                        lappend input_faults "input $pin of $name is on [$net getName], not on $tie_name"
                    }
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                if {[llength [$net getBTerms]] > 0} {
                    set is_used 1
                }
                foreach load [$net getITerms] {
                    if {[[$load getInst] getName] ne $name && [$load getIoType] ne "OUTPUT"} {
                        set is_used 1
                    }
                }
            }
        }

        incr spare_total
        dict incr kind_totals $kind
        if {$is_used} {
            incr used_total
            dict incr kind_used $kind
            dict incr used $kind
        } else {
            dict incr left $kind
        }
    }
    if {$tie_cells != 1} {
        lappend tie_faults "island $island has $tie_cells TIELO cells, not one"
    }
    dict set island_use $island [list $used $left]
}

# count the spares used
set by_kind {}
foreach kind [lsort [dict keys $kind_totals]] {
    set count [expr {[dict exists $kind_used $kind] ? [dict get $kind_used $kind] : 0}]
    lappend by_kind "$kind $count of [dict get $kind_totals $kind]"
}
puts "$check: $used_total of $spare_total spares used ([join $by_kind {, }])"

# find island centroids and contents
set centres {}
set table_rows {}
foreach island [lsort -dictionary [dict keys $islands]] {
    set members [dict get $islands $island]
    set sum_x 0.0
    set sum_y 0.0
    set area 0.0
    foreach member $members {
        lassign $member kind x y member_area
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set area [expr {$area + $member_area}]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    lassign [dict get $island_use $island] used left
    if {[dict size $left] > 0} {
        lappend centres [list $centre_x $centre_y]
    }
    lappend table_rows [list $island $centre_x $centre_y $used $left $area]
}
puts "$check: [llength $centres] of [dict size $islands] islands hold a free spare and count for reach"

# measure the nearest island of every logic cell
set worst -1.0
set worst_cell ""
set over 0
if {[llength $centres] > 0} {
    foreach {name x y} $logic {
        set nearest Inf
        foreach centre $centres {
            lassign $centre centre_x centre_y
            set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $limit} {
            incr over
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell $name
        }
    }
}

# write the table of islands
proc kind_list {counts} {
    if {[dict size $counts] == 0} {
        return none
    }
    return [join [lmap {kind count} [lsort -stride 2 $counts] {string cat "$kind $count"}] ", "]
}

set table_path [setting SPARE_TABLE $checks_build/spare_islands.rst]
file mkdir [file dirname $table_path]
set table [open $table_path w]
puts $table ".. Written by scripts/check_spare_distance.tcl from [file tail $database]."
puts $table ""
puts $table ".. list-table:: Spare islands"
puts $table "   :header-rows: 1"
puts $table ""
puts $table "   * - Island"
puts $table "     - X (um)"
puts $table "     - Y (um)"
puts $table "     - Used"
puts $table "     - Left"
puts $table "     - Area (um2)"
set left_totals {}
foreach kind [dict keys $kind_totals] {
    set count [dict get $kind_totals $kind]
    if {[dict exists $kind_used $kind]} {
        set count [expr {$count - [dict get $kind_used $kind]}]
    }
    if {$count > 0} {
        dict set left_totals $kind $count
    }
}
foreach row $table_rows {
    lassign $row island centre_x centre_y used left area
    puts $table "   * - $island"
    puts $table [format "     - %.2f" $centre_x]
    puts $table [format "     - %.2f" $centre_y]
    puts $table "     - [kind_list $used]"
    puts $table "     - [kind_list $left]"
    puts $table [format "     - %.3f" $area]
}
puts $table "   * - Total"
puts $table "     -"
puts $table "     -"
puts $table "     - [kind_list $kind_used]"
puts $table "     - [kind_list $left_totals]"
puts $table [format "     - %.3f" $spare_area]
close $table
puts "$check: table written to $table_path"

# judge reach and share
set passed 1
if {[dict size $islands] == 0} {
    puts "$check: no spare island (no cell named spare_<island>_<kind>_<n>)"
    set passed 0
} elseif {[llength $centres] == 0} {
    puts "$check: no island holds a free spare"
    set passed 0
} else {
    puts [format "%s: worst distance %.2f um, cell %s" $check $worst $worst_cell]
    puts [format "%s: %d cells over %.0f um" $check $over $limit]
    if {$over > 0} {
        set passed 0
    }
}
puts [format "%s: spare share %.2f%% of cell area, range %.1f%% to %.1f%%" $check $share $share_low $share_high]
if {$share < $share_low || $share > $share_high} {
    set passed 0
}

# judge ties, inputs and marks
if {[report_problems $check "tie faults" $tie_faults]} {
    puts "$check: every island has one TIELO driving its tie net"
} else {
    set passed 0
}
if {[report_problems $check "spare inputs off their tie net" $input_faults]} {
    puts "$check: every spare input is on a net, and every input that is tied is on its island's tie net"
} else {
    set passed 0
}
if {[report_problems $check "spare cells or tie nets without dont_touch" $unmarked]} {
    puts "$check: dont_touch on every spare cell and tie net"
} else {
    set passed 0
}
verdict $check $passed
