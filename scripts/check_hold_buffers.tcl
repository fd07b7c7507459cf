# llc_tag hold buffer share of cell area

source [file join [file dirname [info script]] check_common.tcl]

set check hold_buffer_share
set limit 10.0

# repair_timing -hold names its buffers hold1, hold2 and so on
set pattern [setting HOLD_BUFFER_PATTERN {^hold[0-9]+$}]

set database [latest_database $check]
puts "$check: reading $database"
read_design $database
set block [ord::get_db_block]

# Hold repair follows the clock tree, so a clock port that still drives
# flip-flops or macros means that no hold buffer can be there yet.
set clock_port [$block findBTerm [setting CLOCK_PORT clk]]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    cannot_run $check "$database has no clock port net"
}
set root_loads 0
set root_sinks 0
foreach iterm [[$clock_port getNet] getITerms] {
    if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
    incr root_loads
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        incr root_sinks
    }
}
if {$root_sinks > 0} {
    cannot_run $check "$database has no clock tree ($root_sinks flip-flops and macros on the clock port's net), so hold repair has not run"
}
puts "$check: clock port drives $root_loads cells, none a sink"

# hold buffers by name, and every standard cell
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} continue
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $pattern [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters [$master getName]
    }
}
if {$cell_area == 0} {
    cannot_run $check "$database holds no standard cell"
}
if {$hold_count == 0} {
    cannot_run $check "no instance matches $pattern after the clock tree; the flow's hold buffer names must be checked"
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts "$check: hold buffers by cell [lsort -stride 2 $hold_masters]"
puts [format "%s: %d hold buffers %.1f um2 of %.1f um2 cell area, %.2f%%, limit below %.0f%%" \
    $check $hold_count $hold_area $cell_area $share $limit]
verdict $check [expr {$share < $limit}]
