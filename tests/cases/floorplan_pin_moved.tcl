# floorplan settings with req_valid one pin pitch east of its place

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set pin_table [file join [file dirname [info script]] floorplan_pin_moved.tsv]
