# llc_tag floorplan

set stage_input $::env(FLOW_BUILD)/1_scan.odb
source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# size the core from macro and cell area after scan
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($macro_area + $cell_area) / $core_utilization}]
set core_height [snap [expr {sqrt($core_area / $core_aspect)}] 0.27]
set core_width [snap [expr {$core_height * $core_aspect}] 0.216]
puts [format "floorplan: macros %.0f um2, cells %.0f um2, core %.2f x %.2f um" \
    $macro_area $cell_area $core_width $core_height]

# outline
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
    -core_area [list $x0 $y0 $x1 $y1]
source $platform_dir/openRoad/make_tracks.tcl
suppress_message PPL 70

# tag row along the north edge
# Pairs face each other across a shared channel. R180 puts the left macro's pins
# on its east edge, and MX keeps the right one's on its west edge. Both bring
# clock, address and enables to the south end of the channel.
set tags [instances_of $tag_master]
lassign [master_size $tag_master] tag_width tag_height
set ways [llength $tags]
set tag_channels [expr {($ways + 1) / 2}]
set tag_channel [expr {floor(($core_width - $ways * $tag_width) / $tag_channels / 0.048) * 0.048}]
if {$tag_channel < $tag_channel_min} {
    error "floorplan: $ways tag macros leave channels of $tag_channel um, below $tag_channel_min um"
}
puts "floorplan: $ways ways, tag channels $tag_channel um"
# Leave a track above the row, since place_macro moves it onto the pin tracks.
set band_top [expr {$y1 - $tag_height - 0.048}]
set channel_boxes {}
set x $x0
for {set way 0} {$way < $ways} {incr way 2} {
    if {$way + 1 < $ways} {
        place_macro -macro_name [lindex $tags $way] -location [list $x $band_top] -orientation R180
        set x [expr {$x + $tag_width}]
        lappend channel_boxes [list $x [expr {$band_top - $mouth_depth}] [expr {$x + $tag_channel}] $y1]
        set x [expr {$x + $tag_channel}]
        place_macro -macro_name [lindex $tags [expr {$way + 1}]] -location [list $x $band_top] -orientation MX
        set x [expr {$x + $tag_width}]
    } else {
        # An odd last way stands alone at the east end, with its own channel.
        set x [expr {$x1 - $tag_width}]
        lappend channel_boxes [list [expr {$x - $tag_channel}] [expr {$band_top - $mouth_depth}] $x $y1]
        place_macro -macro_name [lindex $tags $way] -location [list $x $band_top] -orientation MX
    }
}

# south pin groups, mesh stop at the centre and test to its east
proc ports_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $found]
}
set mesh_ports [ports_matching {req_* rsp_*}]
set test_ports [ports_matching {clk rst_n scan_*}]
set centre [expr {($x0 + $x1) / 2}]
set mesh_start [expr {$centre - [llength $mesh_ports] * $pin_pitch / 2}]
set mesh_end [expr {$centre + [llength $mesh_ports] * $pin_pitch / 2}]
set test_start [expr {$mesh_end + 2.0}]

# weight tables, west of the request pins in facing pairs
# MY and R0 face the pins of a pair across its channel with clock and address
# at the north end, toward the logic.
set weights [instances_of $weight_master]
lassign [master_size $weight_master] weight_width weight_height
set pairs [expr {[llength $weights] / 2}]
set x [expr {$mesh_start - 2.0 - $pairs * (2 * $weight_width + $weight_channel)}]
set x [snap $x 0.054]
foreach {left right} $weights {
    place_macro -macro_name $left -location [list $x $y0] -orientation MY
    set x [expr {$x + $weight_width + $weight_channel}]
    place_macro -macro_name $right -location [list $x $y0] -orientation R0
    set x [expr {$x + $weight_width}]
}

# samplers in the south-east corner, pins west into their own channels
set samplers [lreverse [instances_of $sampler_master]]
lassign [master_size $sampler_master] sampler_width sampler_height
set x $x1
foreach sampler $samplers {
    set x [expr {$x - $sampler_width}]
    place_macro -macro_name $sampler -location [list $x $y0] -orientation R0
    set x [expr {$x - $sampler_channel}]
}
if {$x < $mesh_end} {
    error "floorplan: samplers reach the request pins"
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Steer global placement clear of the tag channels, whose mouths carry every
# macro pin net. The weight and sampler channels stay open, since their
# read-modify-write paths need the logic beside the pins.
foreach box $channel_boxes {
    lassign $box left bottom right top
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
}

# pins on their edges, in bus order on every eighth track
proc place_edge_pins {ports edge layer start} {
    global pin_pitch x1 y1 core_margin
    set die_right [expr {$x1 + $core_margin}]
    set position $start
    foreach port $ports {
        switch $edge {
            south { place_pin -pin_name $port -layer $layer -location [list $position 0] -pin_size {0.024 0.3} -force_to_die_boundary }
            west { place_pin -pin_name $port -layer $layer -location [list 0 $position] -pin_size {0.3 0.024} -force_to_die_boundary }
            east { place_pin -pin_name $port -layer $layer -location [list $die_right $position] -pin_size {0.3 0.024} -force_to_die_boundary }
        }
        set position [expr {$position + $pin_pitch}]
    }
}
place_edge_pins $mesh_ports south $pin_layer_vertical [expr {[snap $mesh_start 0.048] + 0.012}]
place_edge_pins $test_ports south $pin_layer_vertical [expr {[snap $test_start 0.048] + 0.012}]

set miss_ports [ports_matching {fill_* victim_*}]
set miss_start [expr {($y0 + $band_top - [llength $miss_ports] * $pin_pitch) / 2}]
place_edge_pins $miss_ports west $pin_layer_horizontal [expr {[snap $miss_start 0.048] + 0.012}]

set bank_ports [ports_matching {bank_cmd*}]
set bank_start [expr {($y0 + $sampler_height + $band_top - [llength $bank_ports] * $pin_pitch) / 2}]
place_edge_pins $bank_ports east $pin_layer_horizontal [expr {[snap $bank_start 0.048] + 0.012}]

# rows, end caps and taps
# Rows stop a halo short of each macro, which keeps cells out. Instance halos are
# left unset, because global placement stalled at 16% overflow with them.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
report_design_area
write_db $build/2_floorplan.odb
