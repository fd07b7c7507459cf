# llc_tag pin table

set database $::env(PIN_DATABASE)
set table $::env(PIN_TABLE)
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# one line a signal pin, in port order
set lines {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        error "pin table: [$bterm getName] has not exactly one pin shape"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    lappend lines [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$bterm getName] [[$box getTechLayer] getName] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set file [open $table w]
puts $file "# llc_tag pin positions in um, written by scripts/write_pin_table.tcl from $env(PIN_SOURCE)"
puts $file "# port\tlayer\tx_min\ty_min\tx_max\ty_max"
puts $file [join [lsort -dictionary $lines] \n]
close $file
puts "pin table: [llength $lines] pins written to $table"
