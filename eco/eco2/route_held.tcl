# llc_tag routing of changed nets with every other wire held

# Shapes of a wire from its path iterator, each as {via VIA X Y BOX} or
# {segment LAYER BOX}, with BOX as its corners
proc wire_shapes {wire} {
    set result {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [$shape getBox]
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set point [$path_shape cget -point]
                lappend result [list via $via [$point getX] [$point getY] $corners]
            } else {
                lappend result [list segment [$shape getTechLayer] $corners]
            }
        }
    }
    return $result
}

# Copy a wire's shapes that touch a region into special wiring of its net.
set hold_decoder [odb::dbWireDecoder]
proc hold_shapes {net wire region} {
    lassign $region left bottom right top
    set swire ""
    set count 0
    foreach entry [wire_shapes $wire] {
        lassign [lindex $entry end] x1 y1 x2 y2
        if {$x2 < $left || $x1 > $right || $y2 < $bottom || $y1 > $top} continue
        if {$swire eq ""} {
            set swire [odb::dbSWire_create $net ROUTED]
        }
        if {[lindex $entry 0] eq "via"} {
            lassign $entry kind via x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [lindex $entry 1] $x1 $y1 $x2 $y2 NONE
        }
        incr count
    }

    # The router's patches are not shapes of the path iterator. Take their
    # offsets from the wire's data, and their points and layers from a decoder.
    if {$count == 0} {
        return [list $swire $count]
    }
    set offsets {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
        }
    }
    if {[llength $offsets] == 0} {
        return [list $swire $count]
    }
    set decoder $::hold_decoder
    $decoder begin $wire
    set patch 0
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode <= 3} {
            set layer [$decoder getLayer]
        } elseif {$opcode == 4 || $opcode == 5} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == 8} {
            lassign [lindex $offsets $patch] x1 y1 x2 y2
            incr patch
            odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
            incr count
        }
    }
    if {$patch != [llength $offsets]} {
        error "eco2: [$net getName] has [llength $offsets] patches in its data and $patch in its paths"
    }
    return [list $swire $count]
}

# Route only the changed nets, on the layers up to top_layer. Every other
# signal net becomes special for the run, with its shapes near the changed
# nets as fixed special wiring, and gets its own wire back afterwards. The
# router then can neither rip up nor move any wire but those of the changed
# nets. Held nets lose their global-routing guides, which the detailed router
# reads even for special nets and rejects above top_layer (DRT-0155).
proc route_changed_nets {changed top_layer build} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Bound the region by the changed nets' pins, widened.
    set margin [expr {20 * $dbu}]
    set left inf
    set bottom inf
    set right -inf
    set top -inf
    set changed_names {}
    foreach net $changed {
        dict set changed_names [$net getName] 1
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set left [expr {min($left, [$box xMin])}]
            set bottom [expr {min($bottom, [$box yMin])}]
            set right [expr {max($right, [$box xMax])}]
            set top [expr {max($top, [$box yMax])}]
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set region [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]]
    puts [format "eco2: routing region (%.1f %.1f) to (%.1f %.1f) um" {*}[lmap value $region {expr {double($value) / $dbu}}]]

    # Hold every other signal net.
    set held {}
    set shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $changed_names [$net getName]]} continue
        set wire [$net getWire]
        set swire ""
        if {$wire ne "NULL"} {
            lassign [hold_shapes $net $wire $region] swire count
            incr shapes $count
            $wire detach
        }
        $net setSpecial
        $net clearGuides
        lappend held [list $net $wire $swire]
    }
    puts "eco2: [llength $held] nets held, $shapes of their shapes in the region"

    # Drop the access points that the 1.1 route stored. The router finds new
    # ones only for pins on nets that it routes, and stops (DRT-0300) when it
    # writes back a stored one of a pin on a held net.
    set access_points [$block getAccessPoints]
    foreach access_point $access_points {
        odb::dbAccessPoint_destroy $access_point
    }
    puts "eco2: [llength $access_points] stored access points dropped"

    # Route.
    set_routing_layers -signal M2-$top_layer
    global_route -verbose
    detailed_route -output_drc $build/reports/eco2_drc.rpt -droute_end_iter 64 -verbose 1
    set violations 0
    if {[file exists $build/reports/eco2_drc.rpt]} {
        set file [open $build/reports/eco2_drc.rpt]
        set violations [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }

    # Give every held net its own wire back.
    foreach entry $held {
        lassign $entry net wire swire
        if {$swire ne ""} {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {$wire ne "NULL"} {
            $wire attach $net
        }
    }

    # Check the routed nets: connected, and on no layer above top_layer.
    set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
    set unrouted 0
    set above 0
    foreach net $changed {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            puts "eco2: [$net getName] has no wire"
            incr unrouted
            continue
        }
        foreach entry [wire_shapes $wire] {
            set layer [lindex $entry 1]
            if {[lindex $entry 0] eq "via"} {
                set layer [$layer getTopLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                puts "eco2: [$net getName] has a shape on [$layer getName]"
                incr above
            }
        }
    }
    puts "eco2: detailed route left $violations violations, $unrouted nets without a wire, $above shapes above $top_layer"
    if {$violations || $unrouted || $above} {
        error "eco2: routing of the changed nets failed"
    }
}
