# llc_tag netlist for the simulation checks

source [file join [file dirname [info script]] check_common.tcl]

set check netlist
set database [file normalize [latest_database $check]]
set netlist [setting CHECK_NETLIST $checks_build/llc_tag_final.v]
puts "$check: reading $database"
read_design $database
set block [ord::get_db_block]

# leave out taps, end caps, fill and decap, which have no function
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical_only $master] && [$master getName] ni $physical} {
        lappend physical [$master getName]
    }
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist

# record where the netlist came from
set source [open $netlist.source w]
puts $source $database
close $source
puts "$check: [llength [$block getInsts]] instances of $database written to $netlist, without $physical"
