# llc_tag scan chain record

# The scan inputs and output ports reached from a net through buffers and
# inverters, each with the inverters passed on the way.
proc scan_successors {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net inversions
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port $bterm $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst $inversions]
                }
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$inversions + [string match INV* $master]}]]
                }
            }
        }
    }
    return $found
}

# Write each chain's flip-flops in shift order and its inversions from scan_in to scan_out.
proc write_scan_chains {path chains} {
    set block [ord::get_db_block]
    set file [open $path w]
    puts $file "# chain scan_in scan_out flip-flops inversions, then the flip-flops from scan_in to scan_out"
    for {set chain 0} {$chain < $chains} {incr chain} {
        set scan_out "scan_out\[$chain\]"
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set inversions 0
        set names {}
        while 1 {
            set next {}
            foreach item [scan_successors $net] {
                lassign $item kind object count
                if {$kind eq "flop" || ($kind eq "port" && [$object getName] eq $scan_out)} {
                    lappend next $item
                }
            }
            if {[llength $next] != 1} {
                close $file
                error "scan: chain $chain forks or breaks after [llength $names] flip-flops"
            }
            lassign [lindex $next 0] kind object count
            incr inversions $count
            if {$kind eq "port"} break
            lappend names [$object getName]
            incr inversions
            set net [[$object findITerm QN] getNet]
        }
        puts $file "chain $chain scan_in\[$chain\] $scan_out [llength $names] $inversions"
        puts $file [join $names \n]
    }
    close $file
}
