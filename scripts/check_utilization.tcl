# llc_tag starting utilization

source [file join [file dirname [info script]] check_common.tcl]

set check utilization
set target 53.0
set tolerance 1.0

# floorplan database, before placement adds buffers
set database [setting UTILIZATION_DB $flow_build/2_floorplan.odb]
if {![file exists $database]} {
    cannot_run $check "floorplan database $database does not exist"
}
puts "$check: reading $database"
read_design $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sum cells and macros, physical-only cells aside
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical_only $master]} {
        set physical_area [expr {$physical_area + [master_area $master]}]
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0 || $cells == 0 || $macros == 0} {
    cannot_run $check "core area $core_area um2, $cells cells and $macros macros: no floorplan to measure"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "%s: %d cells %.1f um2, %d macros %.1f um2, core %.1f um2" \
    $check $cells $cell_area $macros $macro_area $core_area]
puts [format "%s: taps, end caps and fill (%.1f um2) not counted" $check $physical_area]
puts [format "%s: %.2f%%, target %.0f%% within %.0f point" $check $utilization $target $tolerance]
verdict $check [expr {abs($utilization - $target) <= $tolerance}]
