# llc_tag floorplan check

set project [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}
set placed_path [setting FLOORPLAN_DB $project/build/flow/3_place.odb]
set start_path [setting FLOORPLAN_START_DB $project/build/flow/2_floorplan.odb]
set settings_path [setting FLOORPLAN_SETTINGS $project/flow/settings.tcl]

set faults 0
proc fault {message} {
    global faults
    puts "FAIL $message"
    incr faults
}

puts "floorplan check: $placed_path"
puts "floorplan check: start $start_path"
puts "floorplan check: settings $settings_path"
foreach path [list $placed_path $start_path $settings_path] {
    if {![file exists $path]} {
        puts "FAIL missing $path"
        exit 1
    }
}
source $settings_path
read_db $placed_path
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# outline and pins at their fixed values
puts "checking the outline"
foreach {name box planned} [list die [$block getDieArea] $die_area core [$block getCoreArea] $core_area] {
    set measured [lmap value [corners $box] {format %.3f [um $value]}]
    puts "  $name $measured"
    foreach value $measured expected $planned {
        if {abs($value - $expected) > 0.0005} {
            fault "$name is $measured, fixed at $planned"
            break
        }
    }
}
puts "checking pins against $pin_table"
set file [open $pin_table]
set listed 0
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] port layer left bottom right top
    incr listed
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        fault "pin $port is not placed"
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set measured [lmap value [corners $box] {format %.3f [um $value]}]
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
        fault "pin $port is not on $layer"
    }
    foreach value $measured expected [list $left $bottom $right $top] {
        if {abs($value - $expected) > 0.0005} {
            fault "pin $port is at $measured, fixed at $left $bottom $right $top"
            break
        }
    }
}
close $file
puts "  $listed pins listed"

# utilization at the start, taps and end caps aside
puts "checking utilization at the start"
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_path
set start_block [[$start_db getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set start_core [$start_block getCoreArea]
set start_utilization [expr {$used / ([um [$start_core dx]] * [um [$start_core dy]])}]
puts [format "  %.2f%% of the core, planned %.0f%%" [expr {100 * $start_utilization}] [expr {100 * $core_utilization}]]
if {abs($start_utilization - $core_utilization) > 0.01} {
    fault [format "utilization at the start is %.2f%%, planned %.0f%% within a point" \
        [expr {100 * $start_utilization}] [expr {100 * $core_utilization}]]
}

# tag row inside the core along its north edge, in facing pairs
puts "checking the tag row"
set core [$block getCoreArea]
set tags [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [instances_of $block $tag_master]]
set ways [llength $tags]
puts "  $ways tag macros"
if {$ways < 10 || $ways > 14} {
    fault "$ways tag macros, planned 10 to 14"
}
set row_bottom ""
foreach inst $tags {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fault "tag macro [$inst getName] leaves the core"
    }
    if {[um [expr {[$core yMax] - [$box yMax]}]] > 0.5} {
        fault "tag macro [$inst getName] stands [format %.2f [um [expr {[$core yMax] - [$box yMax]}]]] um below the north edge"
    }
    if {$row_bottom ne "" && [$box yMin] != $row_bottom} {
        fault "tag macro [$inst getName] is out of line with the row"
    }
    set row_bottom [$box yMin]
}

# orientations: R180 and MX in each pair, MX for an odd last macro
puts "checking macro orientations"
for {set index 0} {$index < $ways} {incr index} {
    set inst [lindex $tags $index]
    set planned [expr {($index % 2 == 0 && $index + 1 < $ways) ? "R180" : "MX"}]
    if {[$inst getOrient] ne $planned} {
        fault "tag macro [$inst getName] is [$inst getOrient], planned $planned"
    }
}
for {set index 0} {$index + 1 < $ways} {incr index 2} {
    set left [[lindex $tags $index] getBBox]
    set right [[lindex $tags [expr {$index + 1}]] getBBox]
    set channel [um [expr {[$right xMin] - [$left xMax]}]]
    if {$channel < $tag_channel_min} {
        fault [format "tag channel east of %s is %.2f um, below %.1f um" [[lindex $tags $index] getName] $channel $tag_channel_min]
    }
}
if {$ways % 2 == 1} {
    set last [[lindex $tags end] getBBox]
    set before [[lindex $tags end-1] getBBox]
    if {[um [expr {[$core xMax] - [$last xMax]}]] > 0.5} {
        fault "the odd tag macro does not stand at the east end"
    }
    if {[um [expr {[$last xMin] - [$before xMax]}]] < $tag_channel_min} {
        fault "the odd tag macro has no channel of its own"
    }
}
set weights [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [instances_of $block $weight_master]]
set index 0
foreach inst $weights {
    set planned [expr {$index % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $planned} {
        fault "weight table [$inst getName] is [$inst getOrient], planned $planned"
    }
    incr index
}
foreach inst [instances_of $block $sampler_master] {
    if {[$inst getOrient] ne "R0"} {
        fault "sampler macro [$inst getName] is [$inst getOrient], planned R0"
    }
}

# halos, keep-outs and channel blockages
puts "checking halos and keep-outs"
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set rows {}
foreach row [$block getRows] {
    lappend rows [corners [$row getBBox]]
}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [corners [$blockage getBBox]]
    }
}
puts "  [llength $macros] macros, [llength $soft] soft blockages"
foreach inst $macros {
    set box [$inst getBBox]
    set reach [expr {round($macro_halo * $dbu) - 1}]
    set keep_out [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    foreach row $rows {
        if {[overlaps $row $keep_out]} {
            fault "a row enters the $macro_halo um keep-out of [$inst getName]"
            break
        }
    }
}
for {set index 0} {$index + 1 < $ways} {incr index 2} {
    set left [[lindex $tags $index] getBBox]
    set right [[lindex $tags [expr {$index + 1}]] getBBox]
    set mouth [list [$left xMax] [expr {[$left yMin] - 1}] [$right xMin] [expr {[$left yMin] + 1}]]
    set covered 0
    foreach box $soft {
        if {[overlaps $box $mouth]} {
            set covered 1
        }
    }
    if {!$covered} {
        fault "no soft blockage in the channel mouth east of [[lindex $tags $index] getName]"
    }
}

# pins on their edges, on signal layers
puts "checking pins"
set die [$block getDieArea]
set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set min_level [[$tech findLayer $min_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set planned ""
    foreach {edge patterns} $pin_edges {
        foreach pattern $patterns {
            if {$planned eq "" && [string match $pattern $name]} {
                set planned $edge
            }
        }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fault "pin $name is not placed"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set edges {}
            if {[$box yMin] == [$die yMin]} { lappend edges south }
            if {[$box yMax] == [$die yMax]} { lappend edges north }
            if {[$box xMin] == [$die xMin]} { lappend edges west }
            if {[$box xMax] == [$die xMax]} { lappend edges east }
            if {$planned eq "" || $planned ni $edges} {
                fault "pin $name is on the [expr {$edges eq {} ? "inside" : [join $edges /]}] edge, planned [expr {$planned eq {} ? "none" : $planned}]"
            }
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level < $min_level || $level > $max_level} {
                fault "pin $name is on [[$box getTechLayer] getName], outside $min_routing_layer to $max_routing_layer"
            }
        }
    }
}

# routing layers, and no wire above the top layer
puts "checking routing layers"
set block_min [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set block_max [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
puts "  signals on $block_min to $block_max"
if {$block_min ne $min_routing_layer || $block_max ne $max_routing_layer} {
    fault "signal layers are $block_min to $block_max, planned $min_routing_layer to $max_routing_layer"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [expr {[$box isVia] ? "" : [$box getTechLayer]}]
            if {$layer ne "" && [$layer getRoutingLevel] > $max_level} {
                fault "net [$net getName] has a wire on [$layer getName]"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::new_dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_level} {
                fault "net [$net getName] is routed on [$layer getName]"
                break
            }
        }
        odb::delete_dbWireDecoder $decoder
    }
}

# scan chains from scan_in to scan_out
puts "checking scan chains"
set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            incr stitched
        }
    }
}
if {$stitched == 0} {
    fault "scan chains are not stitched"
    set scan_chains 0
}
# Follow a net through buffers and inverters to the scan inputs and ports it reaches.
proc reached {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net inversions
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            lappend found [list port [$bterm getName] $inversions]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[regexp {^(BUF|HB|INV)} $master] && [[$inst getFirstOutput] getNet] ne "NULL"} {
                lappend queue [list [[$inst getFirstOutput] getNet] [expr {$inversions + [string match INV* $master]}]]
            }
        }
    }
    return $found
}

set lengths {}
set on_chains 0
set traced {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out "scan_out\[$chain\]"
    if {$scan_in eq "NULL" || [$block findBTerm $scan_out] eq "NULL"} {
        fault "chain $chain has no scan_in or scan_out port"
        continue
    }
    set net [$scan_in getNet]
    set names {}
    set inversions 0
    set ended 0
    while {$net ne "NULL" && [llength $names] <= $scan_flops} {
        set next {}
        foreach item [reached $net] {
            lassign $item kind object count
            if {$kind eq "flop" || $object eq $scan_out} {
                lappend next $item
            }
        }
        if {[llength $next] != 1} break
        lassign [lindex $next 0] kind object count
        incr inversions $count
        if {$object eq $scan_out} {
            set ended 1
            break
        }
        lappend names [$object getName]
        incr inversions
        set net [[$object findITerm QN] getNet]
    }
    if {!$ended} {
        fault "chain $chain does not reach $scan_out from scan_in\[$chain\]"
        continue
    }
    lappend lengths [llength $names]
    incr on_chains [llength $names]
    dict set traced $chain [list [llength $names] $inversions $names]
}
puts "  $scan_flops scan flip-flops, chain lengths $lengths"
if {$scan_chains > 0 && [llength $lengths] == $scan_chains} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > max(1, $shortest / 100)} {
        fault "chains range from $shortest to $longest flip-flops"
    }
    if {$on_chains != $scan_flops} {
        fault "[expr {$scan_flops - $on_chains}] scan flip-flops are on no chain"
    }
}

# chain record for the shift simulation
set record_path [setting FLOORPLAN_CHAIN_FILE [file join [file dirname $placed_path] scan_chains.txt]]
if {[dict size $traced] > 0} {
    puts "checking the chain record $record_path"
    if {![file exists $record_path]} {
        fault "no chain record at $record_path"
    } else {
        set record [open $record_path]
        set recorded {}
        while {[gets $record line] >= 0} {
            if {[regexp {^chain (\d+) \S+ \S+ (\d+) (\d+)$} $line -> chain length inversions]} {
                dict set recorded $chain [list $length $inversions {}]
            } elseif {![string match #* $line]} {
                set entry [dict get $recorded $chain]
                dict set recorded $chain [lreplace $entry 2 2 [concat [lindex $entry 2] [list $line]]]
            }
        }
        close $record
        dict for {chain entry} $traced {
            if {![dict exists $recorded $chain] || [dict get $recorded $chain] ne $entry} {
                fault "chain $chain differs from its record"
            }
        }
    }
}

if {$faults > 0} {
    puts "floorplan check: $faults faults"
    exit 1
}
puts "floorplan check: passed"
