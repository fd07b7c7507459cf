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

# Rectangles of a special wire on a layer, vias' enclosures included, each as
# {x1 y1 x2 y2}.
proc swire_rects {swire layer} {
    set rects {}
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            foreach part [$via getBoxes] {
                if {[[$part getTechLayer] getName] eq $layer} {
                    lappend rects [list [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]]
                }
            }
        } elseif {[[$box getTechLayer] getName] eq $layer} {
            lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $rects
}

# Keep-outs of a held net for the corner spacing markers found at its
# corners, each marker given as {layer x1 y1 x2 y2}. Returns {layer x1 y1 x2
# y2} boxes.
#
# The held corner is the corner of the marker's box that is a corner of one of
# the net's rectangles on the layer; the new shape's corner is the opposite
# one, offset by the track gap along one axis and by a stagger along the
# other. The rule (M2, M3: CORNERSPACING CONVEXCORNER SPACING 0.02 in the
# technology LEF) wants the two corners 20 nm apart. The router checks only
# parallel spacing and shorts against held special wiring, not diagonal
# distance (a square just outside the corner changed nothing). So the
# keep-out is a strip 2 nm thick on the held corner's edge that faces the new
# shape, reaching out from the corner along the stagger axis far enough that
# any shape at the track gap whose corner comes nearer than 20 nm runs beside
# it, closer than the 18 nm parallel spacing. A new shape that passes the
# corner on that track is refused too.
proc keepout_boxes {net swire markers dbu} {
    set boxes {}
    set thickness [expr {round(0.002 * $dbu)}]
    set spacing [expr {0.020 * $dbu}]
    foreach marker $markers {
        lassign $marker layer x1 y1 x2 y2
        set gap [expr {max($x2 - $x1, $y2 - $y1)}]
        set reach [expr {int(ceil(sqrt(max(0.0, $spacing * $spacing - $gap * $gap)))) + round(0.001 * $dbu)}]
        set found 0
        foreach rect [swire_rects $swire $layer] {
            lassign $rect left bottom right top
            foreach x [list $x1 $x2] {
                foreach y [list $y1 $y2] {
                    if {$x != $left && $x != $right || $y != $bottom && $y != $top} continue
                    set sx [expr {$x == $right ? 1 : -1}]
                    set sy [expr {$y == $top ? 1 : -1}]
                    if {$x2 - $x1 <= $y2 - $y1} {
                        set ends [list [expr {$x + $sx * $reach}] [expr {$y + $sy * $thickness}]]
                    } else {
                        set ends [list [expr {$x + $sx * $thickness}] [expr {$y + $sy * $reach}]]
                    }
                    lassign $ends ex ey
                    lappend boxes [list $layer [expr {min($x, $ex)}] [expr {min($y, $ey)}] [expr {max($x, $ex)}] [expr {max($y, $ey)}]]
                    set found 1
                }
            }
        }
        if {!$found} {
            error "eco2: no corner of [$net getName] on $layer at the marker ($x1 $y1) ($x2 $y2)"
        }
    }
    return [lsort -unique $boxes]
}

# Make every signal net but the changed ones special, with its shapes in the
# region as fixed special wiring and keep-outs at the corners of its markers.
# Returns the held nets, each as {net wire swire}.
proc hold_nets {block changed_names region markers} {
    set tech [$block getTech]
    set held {}
    set shapes 0
    set keepouts 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [dict exists $changed_names $name]} continue
        set wire [$net getWire]
        set swire ""
        if {$wire ne "NULL"} {
            lassign [hold_shapes $net $wire $region] swire count
            incr shapes $count
            $wire detach
        }
        if {[dict exists $markers $name]} {
            if {$swire eq ""} {
                error "eco2: $name has a marker but no shape in the region"
            }
            foreach box [keepout_boxes $net $swire [dict get $markers $name] [$block getDbUnitsPerMicron]] {
                lassign $box layer x1 y1 x2 y2
                odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
                incr keepouts
            }
        }
        $net setSpecial
        $net clearGuides
        lappend held [list $net $wire $swire]
    }
    puts "eco2: [llength $held] nets held, $shapes of their shapes in the region, $keepouts keep-outs on [dict size $markers] of them"
    return $held
}

# Give every held net its own wire back.
proc release_nets {held} {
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
}

# Markers of a report of the router's checker that name a changed net, each
# as {type layer {x1 y1 x2 y2} nets}, with the box in database units.
proc changed_markers {file changed_names dbu} {
    set markers {}
    set all 0
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
        if {[string trim $line] eq ""} continue
        if {[regexp {^violation type: (.+)$} $line -> type]} {
            set names {}
            incr all
        } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
            foreach source [split [string trim $sources] " "] {
                if {[string match net:* $source]} {
                    lappend names [string range $source 4 end]
                }
            }
        } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> x1 y1 x2 y2 layer]} {
            set ours 0
            foreach name $names {
                if {[dict exists $changed_names $name]} {
                    set ours 1
                }
            }
            if {$ours} {
                set corners [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
                lappend markers [list $type $layer $corners $names]
            }
        } else {
            error "eco2: line not understood in $file: $line"
        }
    }
    puts "eco2: check found $all markers, [llength $markers] on changed nets ($file)"
    return $markers
}

# One round in a session of its own (eco/eco2/route_round.tcl): route the
# changed nets, on the layers up to top_layer, with every other signal net
# held, and check the result. Every other signal net becomes special for the
# run, with its shapes in the region and the keep-outs of its markers as fixed special
# wiring, and gets its own wire back afterwards. The router then can neither
# rip up nor move any wire but those of the changed nets. Held nets lose their
# global-routing guides, which the detailed router reads even for special nets
# and rejects above top_layer (DRT-0155).
proc route_round {block changed_names freed region top_layer clock_layers held_markers report} {
    lassign $region left bottom right top
    foreach name $freed {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }

    # Drop the access points that the 1.1 route stored. The router finds new
    # ones only for pins on nets that it routes, and stops (DRT-0300) when it
    # writes back a stored one of a pin on a held net.
    set access_points [$block getAccessPoints]
    foreach access_point $access_points {
        odb::dbAccessPoint_destroy $access_point
    }
    puts "eco2: [llength $access_points] stored access points dropped"

    set held [hold_nets $block $changed_names $region $held_markers]
    set_routing_layers -signal M2-$top_layer -clock $clock_layers
    global_route -verbose
    detailed_route -output_drc $report -droute_end_iter 24 -verbose 1
    set violations 0
    if {[file exists $report]} {
        set file [open $report]
        set violations [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }
    release_nets $held

    # Check the routed nets: connected, inside the region, where held wires
    # were seen, and on no layer above top_layer.
    set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
    set unrouted 0
    set above 0
    set outside 0
    dict for {name net} $changed_names {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            puts "eco2: $name has no wire"
            incr unrouted
            continue
        }
        foreach entry [wire_shapes $wire] {
            set layer [lindex $entry 1]
            if {[lindex $entry 0] eq "via"} {
                set layer [$layer getTopLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                puts "eco2: $name has a shape on [$layer getName]"
                incr above
            }
            lassign [lindex $entry end] x1 y1 x2 y2
            if {$x1 < $left || $y1 < $bottom || $x2 > $right || $y2 > $top} {
                puts "eco2: $name has a shape outside the region"
                incr outside
            }
        }
    }
    puts "eco2: detailed route left $violations violations, $unrouted nets without a wire, $above shapes above $top_layer, $outside outside the region"
    if {$unrouted || $above || $outside} {
        error "eco2: routing of the changed nets failed"
    }
}

# Whether a held net may move in a metal-only route: a signal net with no
# port, every pin inside the region, and every wire shape inside it and on
# top_level or below. Clock nets keep their wires; global routing would guide
# them on the clock layers above top_level (DRT-0155).
proc movable {net region top_level} {
    lassign $region left bottom right top
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] || [$net getWire] eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set bbox [[$iterm getInst] getBBox]
        if {[$bbox xMin] < $left || [$bbox yMin] < $bottom || [$bbox xMax] > $right || [$bbox yMax] > $top} {
            return 0
        }
    }
    foreach entry [wire_shapes [$net getWire]] {
        set layer [lindex $entry 1]
        if {[lindex $entry 0] eq "via"} {
            set layer [$layer getTopLayer]
        }
        lassign [lindex $entry end] a b c d
        if {[$layer getRoutingLevel] > $top_level || $a < $left || $b < $bottom || $c > $right || $d > $top} {
            return 0
        }
    }
    return 1
}

# Run a script in an OpenROAD session of its own, at this session's thread
# count, with the environment settings given, its log in log.log and its
# output in log.out. A failed session fails this one, with its output's end.
proc run_session {log script args} {
    if {[catch {
        exec env ECO_DIR=$::env(ECO_DIR) {*}$args openroad -exit -no_init -threads [ord::thread_count] \
            -log $log.log $script > $log.out 2>@1
    }]} {
        set file [open $log.out]
        set lines [lrange [split [read $file] \n] end-10 end]
        close $file
        error "eco2: [file tail $script] failed ($log.out):\n[join $lines \n]"
    }
}

# Route the changed nets of the loaded block, in rounds, each in a session of
# its own, and return the database of the clean round and the held nets that
# were freed to move.
#
# The router checks no corner spacing (M2, M3: 20 nm between convex corners)
# against special wiring. So after each round the router's own checker runs
# over the region, in a session of its own with every net regular again
# (eco/eco2/check_route.tcl). For each marker that names a changed net, the
# held net's corner gets a keep-out in the next round (keepout_boxes). Each
# round routes every changed net afresh, from the same database, with the
# keep-outs of all rounds before it. Where the router cannot finish, the held
# nets that it names and that may move are routed with the changed nets. The
# stage fails if markers remain after the last round. A second routing in
# one session would route on the router's copy of the design from the first,
# which keeps no keep-out, and so does a check in the routing session.
proc route_changed_nets {changed top_layer clock_layers build {rounds 6}} {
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
    lassign $region left bottom right top
    puts [format "eco2: routing region (%.1f %.1f) to (%.1f %.1f) um" {*}[lmap value $region {expr {double($value) / $dbu}}]]
    set start $build/eco2_unrouted.odb
    write_db $start

    set held_markers {}
    set freed {}
    set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
    for {set round 1} {1} {incr round} {
        set data $build/eco2_round_$round.tcl
        set file [open $data w]
        puts $file "# written by eco/eco2/route_held.tcl for routing round $round"
        foreach name {changed_names freed region top_layer clock_layers held_markers} {
            puts $file [list set $name [set $name]]
        }
        close $file
        set routed $build/eco2_round_$round.odb
        set report $build/reports/eco2_drc_$round.rpt
        run_session $build/logs/eco2_round_$round $::env(ECO_DIR)/route_round.tcl ROUTE_IN=$start ROUTE_OUT=$routed \
            ROUTE_DATA=$data ROUTE_REPORT=$report

        # Where the router left a violation against a held net, that net is in
        # the way of a changed one. If it may move, it is routed with the
        # changed nets from the next round on; else the stage fails.
        set stuck {}
        if {[file exists $report]} {
            set stuck [changed_markers $report $changed_names $dbu]
        }
        if {[llength $stuck]} {
            file delete $routed
            if {$round == $rounds} {
                error "eco2: the router left [llength $stuck] violations after $rounds rounds"
            }
            foreach marker $stuck {
                lassign $marker type layer corners names
                foreach name $names {
                    if {[dict exists $changed_names $name]} continue
                    if {![movable [$block findNet $name] $region $top_level]} {
                        error "eco2: round $round: the router left $type against $name, which may not move"
                    }
                    puts "eco2: round $round: the router left $type against $name; it is routed with the changed nets from now on"
                    lappend freed $name
                    dict set changed_names $name 1
                    if {[dict exists $held_markers $name]} {
                        dict unset held_markers $name
                    }
                }
            }
            continue
        }
        set report $build/reports/eco2_check_$round.rpt
        run_session $build/logs/eco2_check_$round $::env(ECO_DIR)/check_route.tcl CHECK_ODB=$routed CHECK_BOX=$region \
            CHECK_REPORT=$report
        set markers [changed_markers $report $changed_names $dbu]
        if {[llength $markers] == 0} {
            puts "eco2: routing clean in round $round, [dict size $held_markers] held nets with keep-outs, [llength $freed] held nets routed with the changed nets"
            file delete $start
            return [list $routed $freed]
        }
        file delete $routed
        if {$round == $rounds} {
            error "eco2: [llength $markers] markers on changed nets after $rounds rounds"
        }
        foreach marker $markers {
            lassign $marker type layer corners names
            lassign $corners x1 y1 x2 y2
            puts "eco2: round $round: $type on $layer at [format {(%.3f %.3f)} [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]: $names"
            if {$type ne "Corner Spacing"} {
                error "eco2: no keep-out for a marker of type $type"
            }
            foreach name $names {
                if {![dict exists $changed_names $name]} {
                    dict lappend held_markers $name [list $layer $x1 $y1 $x2 $y2]
                }
            }
        }
    }
}
