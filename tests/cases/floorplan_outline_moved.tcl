# floorplan settings with the outline grown by one row

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set die_area {0 0 421.2 265.14}
set core_area {2.16 2.16 419.04 262.98}
