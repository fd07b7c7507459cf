# llc_tag eco2: dead marking and corrected write-back, metal only

set stage_input $::env(ECO_START)
set stage_parasitics none
source $::env(FLOW_DIR)/open_corners.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set route_top_layer M4

foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc find_register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: register $name is not in the layout"
    }
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend result $iterm
        }
    }
    return $result
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers and pins reached forward from a load pin through logic, as
# {name pin} pairs. Macro pins count as reached too.
proc reached_registers {iterm} {
    set result {}
    set seen {}
    set pending [list $iterm]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set inst [$current getInst]
        if {[is_register $inst] || [[$inst getMaster] isBlock]} {
            lappend result [list [$inst getName] [[$current getMTerm] getName]]
            continue
        }
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set net [output_net $inst]
        if {$net eq "NULL"} continue
        lappend pending {*}[loads $net]
    }
    return [lsort -unique $result]
}

# Leaves of a net's inverter and buffer tree, each with its inversion count
proc tree_leaves {net parity} {
    set result {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} continue
        if {[regexp {^INV} $master]} {
            lappend result {*}[tree_leaves [output_net $inst] [expr {1 - $parity}]]
        } elseif {[is_repeater $inst]} {
            lappend result {*}[tree_leaves [output_net $inst] $parity]
        } else {
            lappend result [list $iterm $parity]
        }
    }
    return $result
}

proc pin_list {net} {
    set result {}
    foreach iterm [$net getITerms] {
        lappend result "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $result]
}

# Dead verdict: every load but the response bit and the scan path moves to the
# new net. Where repair buffered the verdict, the tree's root pin moves.
set dead_register [find_register {s4_dead$_DFF_P_}]
set dead_net [[$dead_register findITerm QN] getNet]
set dead_moved {}
set response_loads 0
foreach iterm [loads $dead_net] {
    set reached [reached_registers $iterm]
    set response 0
    set other 0
    set scan 1
    foreach pair $reached {
        lassign $pair name pin
        if {$pin ne "SI"} {
            set scan 0
        }
        if {[regexp {^(u_rsp_queue\.data|rsp_data)} $name]} {
            incr response
        } else {
            incr other
        }
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$scan} {
        puts "eco2: dead verdict load $pin is a scan path, kept"
    } elseif {$response && !$other} {
        puts "eco2: dead verdict load $pin is the response bit, kept"
        incr response_loads
    } elseif {!$response} {
        puts "eco2: dead verdict load $pin reaches [llength $reached] registers, moved"
        lappend dead_moved $iterm
    } else {
        error "eco2: dead verdict load $pin reaches both the response and the write-back"
    }
}
if {$response_loads != 1 || [llength $dead_moved] == 0} {
    error "eco2: dead verdict has $response_loads response loads and [llength $dead_moved] others"
}

# S4 opcode: synthesis merged s4_op.opcode with the response's opcode field,
# rsp_word[10:7]. Each register must load its bit of the S3 opcode, and its
# inverted output drives one inverter, whose output is the bit.
set opcode_bits {}
foreach bit {0 1 2 3} {
    set register [find_register "rsp_word\\\[[expr {7 + $bit}]\\\]\$_DFF_P_"]
    set source [find_register "u_select.s3_op\\\[[expr {51 + $bit}]\\\]\$_DFF_P_"]
    set parity 0
    set net [[$register findITerm D] getNet]
    while {1} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq $source} break
        if {$driver eq "" || !([regexp {^INV} [[$driver getMaster] getName]] || [is_repeater $driver])} {
            error "eco2: [$register getName] does not load u_select.s3_op bit [expr {51 + $bit}]"
        }
        if {[regexp {^INV} [[$driver getMaster] getName]]} {
            set parity [expr {1 - $parity}]
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$parity != 1} {
        error "eco2: [$register getName] loads the inverse of its opcode bit"
    }
    set inverters {}
    foreach iterm [loads [[$register findITerm QN] getNet]] {
        if {[regexp {^INV} [[[$iterm getInst] getMaster] getName]]} {
            lappend inverters [$iterm getInst]
        }
    }
    if {[llength $inverters] != 1} {
        error "eco2: [$register getName] drives [llength $inverters] inverters"
    }
    lappend opcode_bits [output_net [lindex $inverters 0]]
    puts "eco2: opcode bit $bit from [[lindex $inverters 0] getName] ([[lindex $opcode_bits end] getName])"
}

# Dead-hit write enables: each leaf of the write-enable tree belongs to one
# way, found from the w_write register that it reaches.
set write_register [find_register {s4_dead_write$_DFF_P_}]
set write_net [[$write_register findITerm QN] getNet]
set way_loads {}
foreach leaf [tree_leaves $write_net 0] {
    lassign $leaf iterm parity
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$parity != 1} {
        error "eco2: write enable leaf $pin sees the inverted enable"
    }
    set ways {}
    foreach pair [reached_registers $iterm] {
        if {[regexp {^u_writeback\.w_write\\\[([0-9]+)\\\]} [lindex $pair 0] -> way]} {
            lappend ways $way
        }
    }
    set ways [lsort -unique $ways]
    if {[llength $ways] != 1} {
        error "eco2: write enable leaf $pin reaches ways {$ways}"
    }
    dict lappend way_loads [lindex $ways 0] $iterm
    puts "eco2: write enable leaf $pin is way [lindex $ways 0]"
}
if {[dict size $way_loads] != 14} {
    error "eco2: write enable reaches [dict size $way_loads] ways"
}

# Free spares by kind. A spare whose output pin the router cannot reach with
# the wires beside it held is left out. The output Y of spare_34_nand2_1, an
# M1 bar at x 225.252 to 225.270 um, has each M2 track over it taken: _08158_
# runs through the lowest; the M2 end of a VIA23 of _08436_ stands 3 nm from
# the pin's via on the middle one, so that the tracks on either side break
# corner spacing against it; and _08046_ starts 8 nm from it on the highest.
# With keep-outs at both corners the router left metal spacing against
# _08436_, which has wire on M5 and M6 and so may not move. Without that
# spare, way 11 takes spare_49_nand2_2, at whose output the router left metal
# spacing and end-of-line keep-out against net5561, which may not move either
# (runs/011).
set unreachable_spares {spare_34_nand2_1 spare_49_nand2_2}
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> island kind]} continue
    if {$kind eq "tielo" || [$inst getName] in $unreachable_spares} continue
    set output [output_net $inst]
    if {$output ne "NULL" && [llength [loads $output]]} continue
    dict lappend free $kind $inst
}
dict for {kind insts} $free {
    puts "eco2: [llength $insts] free $kind spares"
}

# Take the free spare of a kind nearest a point.
proc take_spare {kind point} {
    global free
    set best {}
    set best_distance inf
    foreach inst [dict get $free $kind] {
        lassign [centre $inst] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco2: no free $kind spare left"
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    return $best
}

proc middle {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc net_driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [centre [$iterm getInst]]
        }
    }
    error "eco2: net [$net getName] has no driver"
}

# Record the pins of every net that an edit touches, to find the changed ones.
set before_pins {}
proc note_net {net} {
    global before_pins
    if {$net ne "NULL" && ![dict exists $before_pins [$net getName]]} {
        dict set before_pins [$net getName] [pin_list $net]
    }
}

# Wire a spare: lift dont_touch from it and its tie net, move the used inputs
# off the tie net, drive a new net, and put the marks back.
set used {}
set new_nets {}
proc wire_spare {inst inputs name} {
    global block used new_nets
    regexp {^spare_([0-9]+)_} [$inst getName] -> island
    set tie [$block findNet spare_${island}_tie]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    note_net $tie
    dict for {pin net} $inputs {
        note_net $net
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $tie} {
            error "eco2: [$inst getName]/$pin is not on its tie net"
        }
        $iterm disconnect
        $iterm connect $net
    }
    set output [odb::dbNet_create $block $name]
    [$inst getFirstOutput] connect $output
    $inst setDoNotTouch 1
    $tie setDoNotTouch 1
    lappend used $inst
    lappend new_nets $output
    lassign [centre $inst] x y
    puts [format "eco2: %s is %s at (%.2f, %.2f)" $name [$inst getName] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    return $output
}

proc move_load {iterm net} {
    note_net [$iterm getNet]
    note_net $net
    $iterm disconnect
    $iterm connect $net
}

# Dead verdict of a READ: NOR2 pairs of the opcode bits, NAND2 to read "not a
# READ", NOR2 with the inverted verdict, and an inverter for the polarity that
# the moved loads take.
set opcode_points [lmap net $opcode_bits {net_driver_point $net}]
set dead_point [centre $dead_register]
set load_points [lmap iterm $dead_moved {centre [$iterm getInst]}]
set low_spare [take_spare nor2 [middle [lrange $opcode_points 0 1]]]
set high_spare [take_spare nor2 [middle [lrange $opcode_points 2 3]]]
set not_read_spare [take_spare nand2 [middle [list [centre $low_spare] [centre $high_spare] $dead_point]]]
set dead_read_spare [take_spare nor2 [middle [list [centre $not_read_spare] $dead_point [lindex $load_points 0]]]]
set root_spare [take_spare inv [middle [concat [list [centre $dead_read_spare]] $load_points]]]

set low_net [wire_spare $low_spare [dict create A [lindex $opcode_bits 0] B [lindex $opcode_bits 1]] eco2_opcode_low_zero]
set high_net [wire_spare $high_spare [dict create A [lindex $opcode_bits 2] B [lindex $opcode_bits 3]] eco2_opcode_high_zero]
set not_read_net [wire_spare $not_read_spare [dict create A $low_net B $high_net] eco2_not_read]
set dead_read_net [wire_spare $dead_read_spare [dict create A $dead_net B $not_read_net] eco2_dead_read]
set dead_read_inverted [wire_spare $root_spare [dict create A $dead_read_net] eco2_dead_read_n]
foreach iterm $dead_moved {
    move_load $iterm $dead_read_inverted
}

# Corrected write-back: each way's dead-hit enable becomes the enable or the
# way's corrected flag, a NAND2 of the two inverted register outputs. Ways are
# served nearest first.
set write_point [centre $write_register]
set way_spares {}
set pending [lsort -integer [dict keys $way_loads]]
while {[llength $pending]} {
    set best_way {}
    set best_distance inf
    foreach way $pending {
        set corrected [find_register "s4_corrected\\\[$way\\\]\$_DFF_P_"]
        set points [list $write_point [centre $corrected]]
        foreach iterm [dict get $way_loads $way] {
            lappend points [centre [$iterm getInst]]
        }
        set point [middle $points]
        foreach inst [dict get $free nand2] {
            lassign [centre $inst] x y
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$distance < $best_distance} {
                set best_way $way
                set best_distance $distance
                set best_point $point
            }
        }
    }
    set pending [lsearch -all -inline -not -exact $pending $best_way]
    dict set way_spares $best_way [take_spare nand2 $best_point]
}

# The enable register's output cannot drive the 14 NAND2s across their islands
# (48 fF against its 46 fF limit, 0.6 ns of slew at SS), so it drives two spare
# buffers, each feeding the NAND2s nearer to it. The pair is the one with the
# least wire from the register to the buffers and from each NAND2 to its buffer.
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set buffers [dict get $free buf]
set best_pair {}
set best_cost inf
for {set i 0} {$i < [llength $buffers]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $buffers]} {incr j} {
        set first [lindex $buffers $i]
        set second [lindex $buffers $j]
        set cost [expr {[distance $write_point [centre $first]] + [distance $write_point [centre $second]]}]
        dict for {way spare} $way_spares {
            set cost [expr {$cost + min([distance [centre $spare] [centre $first]], [distance [centre $spare] [centre $second]])}]
        }
        if {$cost < $best_cost} {
            set best_cost $cost
            set best_pair [list $first $second]
        }
    }
}
# Pairs are taken by their places in the block's instance order, never by
# comparing handles: a SWIG handle is a memory address, which differs between
# runs, so that which spare became buffer 0 changed from run to run. Buffer 0 is
# the one earlier in the instance order.
set buffer_nets {}
foreach buffer $best_pair index {0 1} {
    dict set free buf [lsearch -all -inline -not -exact [dict get $free buf] $buffer]
    dict set buffer_nets $buffer [wire_spare $buffer [dict create A $write_net] eco2_dead_write_buffer_$index]
}
dict for {way spare} $way_spares {
    lassign $best_pair first second
    set buffer [expr {[distance [centre $spare] [centre $first]] <= [distance [centre $spare] [centre $second]] ? $first : $second}]
    set corrected [find_register "s4_corrected\\\[$way\\\]\$_DFF_P_"]
    set enable [wire_spare $spare [dict create A [dict get $buffer_nets $buffer] B [[$corrected findITerm QN] getNet]] \
        eco2_dead_write_$way]
    foreach iterm [dict get $way_loads $way] {
        move_load $iterm $enable
    }
}

# Nets whose pins changed, besides the new ones
set changed_nets $new_nets
dict for {name pins} $before_pins {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[pin_list $net] ne $pins} {
        lappend changed_nets $net
    }
}
# Ordered by name: a SWIG handle is a memory address, which differs between
# runs, so a list sorted by handle would order the round files differently.
set changed_by_name {}
foreach net $changed_nets {
    dict set changed_by_name [$net getName] $net
}
set changed_nets [lmap name [lsort [dict keys $changed_by_name]] {dict get $changed_by_name $name}]

# A net left with only its driver loses its wire and the net, and its cell stays
# in place with its inputs connected.
set dropped {}
set kept {}
foreach net $changed_nets {
    if {[llength [loads $net]] == 0} {
        lappend dropped [$net getName]
        puts "eco2: [$net getName] drives nothing now, removed"
        odb::dbNet_destroy $net
    } else {
        lappend kept $net
    }
}
set changed_nets $kept
puts "eco2: [llength $used] spares used, [llength $new_nets] new nets, [llength $changed_nets] nets to route"

# Check the patch against the start: no cell added, removed, moved or resized.
set cells_changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr cells_changed
    }
}
if {$cells_changed || [llength [$block getInsts]] != [dict size $start_cells]} {
    error "eco2: $cells_changed cells changed"
}

# Check the spares' marks, and list the spares used.
foreach inst $used {
    if {![$inst isDoNotTouch]} {
        error "eco2: [$inst getName] lost dont_touch"
    }
}
set file [open $build/spares_used.txt w]
foreach inst $used {
    lassign [centre $inst] x y
    puts $file [format "%s %s %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [[output_net $inst] getName]]
}
close $file

# Route in rounds, each in a session of its own, then write the routed
# database out, extract and report it in another.
source $::env(ECO_DIR)/route_held.tcl
lassign [route_changed_nets $changed_nets $route_top_layer M4-$max_routing_layer $build] routed freed
set file [open $build/rerouted_nets.txt w]
puts $file [join [lsort [concat [lmap net $changed_nets {$net getName}] $freed $dropped]] \n]
close $file
set data $build/eco2_finish.tcl
set file [open $data w]
puts $file "# written by eco/eco2/eco2.tcl: the nets whose paths the finishing session reports"
puts $file [list set report_nets [lmap net [concat $new_nets [list $dead_net $write_net]] {$net getName}]]
close $file
run_session $build/logs/eco2_finish $::env(ECO_DIR)/finish.tcl STAGE_ROUTED=$routed STAGE_DATA=$data \
    FLOW_DIR=$::env(FLOW_DIR) FLOW_BUILD=$build PLATFORM_DIR=$platform_dir
file delete $routed
puts "eco2: $build/final.odb written"
