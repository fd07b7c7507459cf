# spare marks on a case layout

source [file join [file dirname [info script]] .. .. scripts check_common.tcl]

# Mark the spares and tie nets as the ECO database carries them, because a
# DEF holds no dont_touch.
read_design $::env(SPARE_CASE_DEF)
set block [ord::get_db_block]
set marked 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr marked
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_[0-9]+_tie$} [$net getName]]} {
        $net setDoNotTouch 1
        incr marked
    }
}
puts "spare_marks: $marked spare cells and tie nets marked dont_touch"
write_db $::env(SPARE_CASE_DB)
