# llc_tag spare island reach

source [file join [file dirname [info script]] check_common.tcl]

set check spare_distance
set limit 30.0
set share_low 0.9
set share_high 2.5

set database [setting CHECK_DB $project/build/eco1/final.odb]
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
        dict lappend islands $island [list $kind $x $y $area]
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

# find island centroids and contents
set centres {}
set table_rows {}
foreach island [lsort -dictionary [dict keys $islands]] {
    set members [dict get $islands $island]
    set sum_x 0.0
    set sum_y 0.0
    set area 0.0
    set kinds {}
    foreach member $members {
        lassign $member kind x y member_area
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set area [expr {$area + $member_area}]
        dict incr kinds $kind
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    lappend centres [list $centre_x $centre_y]
    set contents [join [lmap {kind count} [lsort -stride 2 $kinds] {string cat "$kind $count"}] ", "]
    lappend table_rows [list $island $centre_x $centre_y $contents $area]
}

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
puts $table "     - Cells"
puts $table "     - Area (um2)"
foreach row $table_rows {
    lassign $row island centre_x centre_y contents area
    puts $table "   * - $island"
    puts $table [format "     - %.2f" $centre_x]
    puts $table [format "     - %.2f" $centre_y]
    puts $table "     - $contents"
    puts $table [format "     - %.3f" $area]
}
close $table
puts "$check: table written to $table_path"

# judge reach and share
set passed 1
if {[llength $centres] == 0} {
    puts "$check: no spare island (no cell named spare_<island>_<kind>_<n>)"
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
verdict $check $passed
