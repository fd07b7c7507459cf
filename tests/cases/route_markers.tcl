# Case of eco2's marker reading (changed_markers in eco/eco2/route_held.tcl):
# route_markers.rpt holds two markers on changed nets and one between held
# nets; route_markers_bad.rpt holds a line in no form of the router's report,
# which must stop the reading.
source eco/eco2/route_held.tcl
set changed_names [dict create eco2_new 1 {rsp_word\[8\]} 1]
foreach marker [changed_markers tests/cases/route_markers.rpt $changed_names 1000] {
    puts "marker: [join $marker { | }]"
}
if {[catch {changed_markers tests/cases/route_markers_bad.rpt $changed_names 1000} message]} {
    puts "bad report: [lindex [split $message \n] 0]"
} else {
    puts "bad report: read"
}
