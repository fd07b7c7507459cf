# llc_tag SLVT share of cells

source [file join [file dirname [info script]] check_common.tcl]

set check slvt_share
set limit 28.0

set database [latest_database $check]
puts "$check: reading $database"
read_design $database
set block [ord::get_db_block]

# count standard cells by flavour
set cells 0
set slvt 0
set flavours {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} continue
    incr cells
    if {[regexp {_(R|L|SL|SRAM)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    } else {
        dict incr flavours other
    }
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
if {$cells == 0} {
    cannot_run $check "$database holds no standard cell"
}

set share [expr {100.0 * $slvt / $cells}]
puts "$check: cells by flavour [lsort -stride 2 $flavours]"
puts [format "%s: %d SLVT of %d cells, %.2f%%, limit %.0f%%" $check $slvt $cells $share $limit]
verdict $check [expr {$share <= $limit}]
