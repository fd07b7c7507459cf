# llc_tag global placement and scan stitching

set stage_input $::env(FLOW_BUILD)/2_pdn.odb
source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing-driven global placement
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# Stitch the chains by location. The flip-flops are cut by x into strips of equal
# count, one a chain; each chain climbs the west half of its strip and returns
# down the east half, so both of its ends lie toward the south pins.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
puts "scan: $count flip-flops into $scan_chains chains"

proc serpentine {flops upward bin} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $bin}] $flop
    }
    set order {}
    set eastward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set members [lsort -integer -index 1 [dict get $rows $row]]
        if {!$eastward} {
            set members [lreverse $members]
        }
        lappend order {*}$members
        set eastward [expr {!$eastward}]
    }
    if {!$upward} {
        set order [lreverse $order]
    }
    return $order
}

proc connect_bterm {bterm net} {
    set old [$bterm getNet]
    if {$old eq $net} return
    $bterm disconnect
    $bterm connect $net
    # Remove the tie cells and buffers that drove the port only.
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        set driver NULL
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0} break
        odb::dbNet_destroy $old
        if {$driver eq "NULL"} break
        set old NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set old [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
}

set bin [expr {round(2.16 * $dbu)}]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $scan_chains}]
    set strip [lrange $flops $start [expr {$end - 1}]]
    set start $end

    set middle [lindex $strip [expr {[llength $strip] / 2}] 1]
    set west {}
    set east {}
    foreach flop $strip {
        if {[lindex $flop 1] < $middle} {
            lappend west $flop
        } else {
            lappend east $flop
        }
    }
    set order [concat [serpentine $west 1 $bin] [serpentine $east 0 $bin]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }
    connect_bterm $scan_out $net
    puts "scan: chain $chain has [llength $order] flip-flops"
}

# record the chains for the shift simulation
source $::env(FLOW_DIR)/scan_chains.tcl
write_scan_chains $build/scan_chains.txt $scan_chains

write_db $build/3_global.odb
