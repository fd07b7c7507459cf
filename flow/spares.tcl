# llc_tag spare cell islands

# Find the free site of a row nearest to a target, for a cell of the given
# width, and take it. Rows and occupied intervals are in DBU, keyed by row y.
proc spare_free_site {rows_name occupied_name row_ys row_height target_x target_y width} {
    upvar $rows_name rows $occupied_name occupied

    set best_cost Inf
    set best {}
    set start [lsearch -sorted -integer -bisect $row_ys [expr {int(floor($target_y - $row_height / 2.0))}]]
    if {$start < 0} {
        set start 0
    }

    # walk the rows outward from the target, up and down
    foreach {step direction} {0 1 1 -1} {
        for {set index [expr {$start + $step * $direction}]} {$index >= 0 && $index < [llength $row_ys]} {incr index $direction} {
            set y [lindex $row_ys $index]
            set dy [expr {abs($y + $row_height / 2.0 - $target_y)}]
            if {$dy >= $best_cost} {
                break
            }
            set taken [dict get $occupied $y]
            foreach segment [dict get $rows $y] {
                lassign $segment left right orient site
                set cursor $left
                foreach interval [concat $taken [list [list $right $right]]] {
                    lassign $interval used_left used_right
                    if {$used_right <= $cursor} {
                        continue
                    }
                    set gap_right [expr {min($used_left, $right)}]
                    set low [expr {$left + int(ceil(double($cursor - $left) / $site)) * $site}]
                    set high [expr {$left + int(floor(double($gap_right - $width - $left) / $site)) * $site}]
                    if {$low <= $high} {
                        set x [expr {$left + round(($target_x - $width / 2.0 - $left) / $site) * $site}]
                        set x [expr {min(max($x, $low), $high)}]
                        set cost [expr {hypot($x + $width / 2.0 - $target_x, $dy)}]
                        if {$cost < $best_cost} {
                            set best_cost $cost
                            set best [list $x $y $orient]
                        }
                    }
                    set cursor [expr {max($cursor, $used_right)}]
                    if {$cursor >= $right} {
                        break
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free site of $width DBU in any row"
    }

    lassign $best x y
    set taken [dict get $occupied $y]
    lappend taken [list $x [expr {$x + $width}]]
    dict set occupied $y [lsort -integer -index 0 $taken]
    return $best
}

# Add spare islands to the open, unfilled database and return their cells.
proc add_spare_islands {} {
    set started [clock milliseconds]
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]

    # Make every spare RVT, the design's main flavour. Spares sit idle for the
    # life of the part, so the flavour that leaks least among those a fix
    # would use is taken, and none adds to the SLVT share.
    set contents {
        inv INVx1_ASAP7_75t_R
        inv INVx2_ASAP7_75t_R
        nand2 NAND2x1_ASAP7_75t_R
        nand2 NAND2x1_ASAP7_75t_R
        nor2 NOR2x1_ASAP7_75t_R
        nor2 NOR2x1_ASAP7_75t_R
        aoi22 AOI22x1_ASAP7_75t_R
        oai22 OAI22x1_ASAP7_75t_R
        ao22 AO22x1_ASAP7_75t_R
        buf BUFx2_ASAP7_75t_R
    }
    set tie_master_name TIELOx1_ASAP7_75t_R
    foreach {kind name} [concat tielo $tie_master_name $contents] {
        if {[$db findMaster $name] eq "NULL"} {
            error "spares: master $name is not loaded"
        }
    }

    # collect the rows by y, which stop a halo short of each macro
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [$row getSite]
        set row_height [$site getHeight]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$site getWidth]]
    }
    set row_ys [lsort -integer [dict keys $rows]]
    puts "spares: [llength [$block getRows]] row segments on [llength $row_ys] rows"

    # find occupied sites, logic cells and cell area
    set occupied {}
    foreach y $row_ys {
        dict set occupied $y {}
    }
    set logic {}
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[string match spare_* [$inst getName]]} {
            error "spares: [$inst getName] already exists"
        }
        set physical [expr {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || \
                                [regexp {^(TAPCELL|FILLER|FILLCELL|DECAP)} [$master getName]]}]
        if {!$physical} {
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
        if {[$inst getPlacementStatus] eq "UNPLACED"} {
            continue
        }
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            if {[dict exists $occupied $y]} {
                dict lappend occupied $y [list [$box xMin] [$box xMax]]
            }
        }
        if {!$physical} {
            lappend logic [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    foreach y $row_ys {
        dict set occupied $y [lsort -integer -index 0 [dict get $occupied $y]]
    }
    if {[llength $logic] == 0} {
        error "spares: no placed logic cell"
    }
    puts [format "spares: %d placed logic cells, %.1f um2 of cells" [expr {[llength $logic] / 2}] $cell_area]

    # Tile the core at about 30 um and aim one island at the middle of the box
    # of each tile's logic cells. No cell is then more than 21 um from its
    # island's target, which leaves 9 um of the 30 um reach for islands pushed
    # aside by macros and full rows. A finer pitch adds islands and area but
    # no reach that the limit needs.
    set pitch [expr {30.0 * $dbu}]
    set core_left [$core xMin]
    set core_bottom [$core yMin]
    set columns [expr {int(ceil([$core dx] / $pitch))}]
    set tile_rows [expr {int(ceil([$core dy] / $pitch))}]
    set tile_width [expr {double([$core dx]) / $columns}]
    set tile_height [expr {double([$core dy]) / $tile_rows}]

    # Cells left farther than this from every island after a pass get islands
    # of their own in the next, which keeps 5 um for legalisation.
    set reach [expr {25.0 * $dbu}]

    set created {}
    set tie_nets {}
    set centres {}
    set island 0
    set pending $logic
    for {set pass 1} {$pass <= 3 && [llength $pending] > 0} {incr pass} {

        # box the pending cells of each tile
        set boxes {}
        foreach {x y} $pending {
            set column [expr {min(int(($x - $core_left) / $tile_width), $columns - 1)}]
            set tile_row [expr {min(int(($y - $core_bottom) / $tile_height), $tile_rows - 1)}]
            set key [expr {$tile_row * $columns + $column}]
            if {[dict exists $boxes $key]} {
                lassign [dict get $boxes $key] left bottom right top
                dict set boxes $key [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] \
                                         [expr {max($right, $x)}] [expr {max($top, $y)}]]
            } else {
                dict set boxes $key [list $x $y $x $y]
            }
        }

        # build one island per tile, south-west first
        foreach key [lsort -integer [dict keys $boxes]] {
            lassign [dict get $boxes $key] left bottom right top
            set target_x [expr {($left + $right) / 2.0}]
            set target_y [expr {($bottom + $top) / 2.0}]
            incr island
            set prefix [format spare_%02d $island]

            # place the tie cell first, nearest the target
            set members {}
            set counts {}
            foreach {kind name} [concat tielo $tie_master_name $contents] {
                set master [$db findMaster $name]
                dict incr counts $kind
                set number [dict get $counts $kind]
                set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
                lassign [spare_free_site rows occupied $row_ys $row_height $target_x $target_y [$master getWidth]] x y orient
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                lappend members $inst
            }

            # tie every spare input low
            set net [odb::dbNet_create $block ${prefix}_tie]
            set tie [lindex $members 0]
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
            foreach inst [lrange $members 1 end] {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $net
                    }
                }
            }
            lappend tie_nets $net

            # note the island's centroid
            set sum_x 0.0
            set sum_y 0.0
            foreach inst $members {
                set box [$inst getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            }
            lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
            lappend created {*}$members
        }

        # keep the cells that no island reaches
        set left_over {}
        foreach {x y} $pending {
            set reached 0
            foreach centre $centres {
                lassign $centre centre_x centre_y
                if {hypot($x - $centre_x, $y - $centre_y) <= $reach} {
                    set reached 1
                    break
                }
            }
            if {!$reached} {
                lappend left_over $x $y
            }
        }
        set pending $left_over
        puts "spares: pass $pass, $island islands, [expr {[llength $pending] / 2}] cells beyond [expr {$reach / $dbu}] um"
    }

    # Connect the supplies by the stored rules before cells and nets are marked
    # dont_touch, because global_connect skips a dont_touch cell and odb
    # refuses to connect a dont_touch net (ODB-0373).
    global_connect
    foreach inst $created {
        $inst setDoNotTouch 1
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }

    # report islands, cells and area
    set spare_area 0.0
    foreach inst $created {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $spare_area}]
    puts [format "spares: %d islands, %d cells (%d spares, %d ties), %.1f um2, %.2f%% of %.1f um2 cell area, %.1f s" \
              $island [llength $created] [expr {[llength $created] - $island}] $island \
              $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area \
              [expr {([clock milliseconds] - $started) / 1000.0}]]
    if {[llength $pending] > 0} {
        puts "spares: warning, [expr {[llength $pending] / 2}] logic cells have no island within [expr {$reach / $dbu}] um"
    }
    return $created
}
