# llc_tag power of one workload window

source [file join [file dirname [info script]] check_common.tcl]

set check idle_power
set database [setting POWER_DB ""]
set vcd [setting POWER_VCD ""]
set scope [setting POWER_SCOPE TOP/llc_tag_tb/dut]
set report [setting POWER_REPORT ""]
foreach path [list $database $vcd] {
    if {$path eq "" || ![file exists $path]} {
        cannot_run $check "missing input '$path'"
    }
}

read_slow_libraries
read_design $database
read_sdc $project/constraints/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# extracted parasitics where the database has them, else placement estimates
set spef [setting POWER_SPEF [file rootname $database].spef]
if {[file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
    puts "$check: parasitics from $spef"
    read_spef $spef
} else {
    puts "$check: parasitics estimated from placement, no current SPEF at $spef"
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# activity of the window
puts "$check: reading $vcd under $scope"
read_vcd -scope $scope $vcd
report_activity_annotation > $report.annotation
report_power -digits 6 > $report
puts "$check: power written to $report"
