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

# fixed outline, with the start utilization for the record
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
lassign $core_area x0 y0 x1 y1
set core_width [expr {$x1 - $x0}]
set core_height [expr {$y1 - $y0}]
puts [format "floorplan: macros %.0f um2, cells %.0f um2, core %.2f x %.2f um, %.2f%% used" \
    $macro_area $cell_area $core_width $core_height [expr {100 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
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

# request pin span, which the weight tables stand west of
set port_names [lmap bterm [$block getBTerms] {$bterm getName}]
set mesh_count [llength [lsearch -all -regexp $port_names {^(req|rsp)_}]]
set centre [expr {($x0 + $x1) / 2}]
set mesh_start [expr {$centre - $mesh_count * $pin_pitch / 2}]
set mesh_end [expr {$centre + $mesh_count * $pin_pitch / 2}]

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

# pins at the positions of the fixed table
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
set placed 0
set file [open $pin_table]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] port layer left bottom right top
    place_pin -pin_name $port -layer $layer -force_to_die_boundary \
        -location [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]] \
        -pin_size [list [expr {$right - $left}] [expr {$top - $bottom}]]
    incr placed
}
close $file
if {$placed != $signal_ports} {
    error "floorplan: $pin_table places $placed pins of $signal_ports ports"
}

# rows, end caps and taps
# Rows stop a halo short of each macro, which keeps cells out. Instance halos are
# left unset, because global placement stalled at 16% overflow with them.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
report_design_area
write_db $build/2_floorplan.odb
