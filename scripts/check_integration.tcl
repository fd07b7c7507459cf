# llc_tag integration check

source [file join [file dirname [info script]] check_common.tcl]

# the kit, read in place
if {[setting PLATFORM_DIR ""] ne ""} {
    set platform_dir $::env(PLATFORM_DIR)
} elseif {[setting FLOW_HOME ""] ne "" && [file isdirectory $::env(FLOW_HOME)/platforms/asap7]} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

set views [setting INTEGRATION_VIEWS $project/build/views]
set lef_path [setting INTEGRATION_LEF $views/llc_tag.lef]
set lib_paths [dict create ss [setting INTEGRATION_SS_LIB $views/llc_tag_ss.lib] \
                           ff [setting INTEGRATION_FF_LIB $views/llc_tag_ff.lib]]
set out [setting INTEGRATION_OUT $checks_build/integration]
set input_arrival [setting INTEGRATION_INPUT_ARRIVAL budget]

# Port groups, edges and budgets in ps, as doc/integration.rst (Port timing) and
# doc/interface.rst (Ports) give them.
set port_groups {
    mesh {{req_* rsp_*} south 450}
    miss {{fill_* victim_*} west 500}
    bank {{bank_cmd*} east 350}
    test {{clk rst_n scan_*} south 500}
}
set cell_name llc_tag
set clock_port clk
# The functional mode holds scan_en low, as constraints/func.sdc does. Scan shift
# has every port at a quarter of the shift period (constraints/shift.sdc), and
# leaves scan_en free, since the block's own timing holds it in both modes and its
# change is timed only here, against the Liberty's checks at 100 MHz.
set modes {
    func {period 1000 setup 30 hold 8 scan_en 0 budget {}}
    shift {period 10000 setup 30 hold 8 scan_en {} budget 2500}
}
set driver_cell BUFx4_ASAP7_75t_R
set load_ff 5
set derate_early 0.95
set derate_late 1.05
# Ports that the specification lets have no arc: the flit's requesting core and
# reserved bits and the fill's reserved bits are ignored, and the victim record's
# top bits are 0 (doc/interface.rst; [[allow]] in signoff/llc_tag.toml).
set no_arc_ports {}
foreach {bus low high} {req_flit 71 79 fill_data 51 63 victim_data 54 55} {
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend no_arc_ports "$bus\[$bit\]"
    }
}
# supply pins and their layer; signal pin layers; obstructed and free layers
set supply_pins {VDD POWER VSS GROUND}
set supply_layer M7
set signal_layers {M2 M3 M4 M5 M6 M7}
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7}
set free_layers {M8 M9}

set faults 0
proc fault {message} {
    global faults
    puts "FAIL $message"
    incr faults
}

proc base_name {port} {
    regsub {\[[0-9]+\]$} $port {} base
    return $base
}

proc group_of {port} {
    global port_groups
    set base [base_name $port]
    dict for {group spec} $port_groups {
        foreach pattern [lindex $spec 0] {
            if {[string match $pattern $base]} {
                return $group
            }
        }
    }
    return ""
}

# A Liberty file as write_timing_model writes it: {cell NAME time_unit UNIT pins
# {PIN {direction D clock 0|1 arcs {{type T related R tables {KIND VALUES ..}} ..}} ..}}
proc read_liberty_model {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set text [string map [list "\\\n" " "] $text]
    set model [dict create cell "" pins {} time_unit ""]
    set stack {}
    set pin ""
    set arc ""
    set table ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> kind name]} {
            lappend stack $kind
            switch $kind {
                cell {
                    dict set model cell $name
                }
                pin {
                    set pin $name
                    dict set model pins $pin [dict create direction "" clock 0 arcs {}]
                }
                timing {
                    set arc [dict create type "" related "" tables {}]
                }
                default {
                    set table $kind
                }
            }
            continue
        }
        if {$line eq "\}"} {
            set kind [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {$kind eq "timing" && $pin ne ""} {
                set arcs [dict get $model pins $pin arcs]
                lappend arcs $arc
                dict set model pins $pin arcs $arcs
            } elseif {$kind eq "pin"} {
                set pin ""
            }
            continue
        }
        if {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;$} $line -> key value]} {
            set inside [lindex $stack end]
            if {$key eq "time_unit" && $inside eq "library"} {
                dict set model time_unit $value
            } elseif {$inside eq "pin" && $key in {direction clock}} {
                if {$key eq "clock"} {
                    set value [expr {$value eq "true"}]
                }
                dict set model pins $pin $key $value
            } elseif {$inside eq "timing" && $key in {timing_type related_pin}} {
                dict set arc [dict get {timing_type type related_pin related} $key] $value
            }
            continue
        }
        if {[regexp {^values\s*\((.*)\)\s*;$} $line -> values] && [lindex $stack end-1] eq "timing"} {
            set numbers {}
            foreach word [split [string map {\" "" " " ""} $values] ","] {
                if {$word ne ""} {
                    lappend numbers $word
                }
            }
            dict set arc tables $table $numbers
        }
    }
    return $model
}

# the arcs of a pin of one timing type
proc arcs_of {model pin type} {
    set found {}
    foreach arc [dict get $model pins $pin arcs] {
        if {[dict get $arc type] eq $type} {
            lappend found $arc
        }
    }
    return $found
}

proc table_values {arc kinds} {
    set values {}
    foreach kind $kinds {
        if {[dict exists $arc tables $kind]} {
            lappend values {*}[dict get $arc tables $kind]
        }
    }
    return $values
}

proc clock_tree_path {model type} {
    global clock_port
    set arcs [arcs_of $model $clock_port $type]
    if {![llength $arcs]} {
        return ""
    }
    return [table_values [lindex $arcs 0] cell_rise]
}

# Mean clock arrival at the registers, where the wrapper clocks the neighbours.
# The budgets count from it, and the view's arcs count from the clock pin. It is
# the middle of the view's min_clock_tree_path and max_clock_tree_path (rise),
# unless INTEGRATION_LATENCY_SS or _FF gives it in ps.
proc mean_arrival {model corner} {
    set name INTEGRATION_LATENCY_[string toupper $corner]
    if {[setting $name ""] ne ""} {
        return [list $::env($name) "$name"]
    }
    set low [clock_tree_path $model min_clock_tree_path]
    set high [clock_tree_path $model max_clock_tree_path]
    if {$low eq "" || $high eq ""} {
        return [list 0.0 "no clock tree path arcs"]
    }
    return [list [expr {($low + $high) / 2.0}] "middle of the clock tree path arcs, $low to $high"]
}

# ---------------------------------------------------------------------------
# one corner and mode: the wrapper, timed
proc time_wrapper {corner mode} {
    global platform_dir tech_lef lef_path lib_paths out cell_name clock_port modes port_groups \
        driver_cell load_ff derate_early derate_late no_arc_ports input_arrival
    set lib_path [dict get $lib_paths $corner]
    set settings [dict get $modes $mode]
    set period [dict get $settings period]
    set label "integration $corner $mode"
    set model [read_liberty_model $lib_path]
    lassign [mean_arrival $model $corner] mean source
    if {[dict get $model time_unit] ne "1ps"} {
        puts "FAIL $label: $lib_path has time unit [dict get $model time_unit], not 1ps"
        puts "$label: FAIL"
        exit 1
    }

    # kit first, so that the session's units are the kit's (ps, fF)
    source $platform_dir/liberty_suppressions.tcl
    set process [string toupper $corner]
    read_lef $tech_lef
    foreach vt {LVT RVT SLVT} {
        foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${process}_nldm_2\[12\]*]] {
            read_liberty $lib
        }
    }
    read_lef $lef_path
    read_liberty $lib_path

    # wrapper with the block's ports, from the abstract
    set master [[ord::get_db] findMaster $cell_name]
    set buses [dict create]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
            if {[dict exists $buses $bus]} {
                lassign [dict get $buses $bus] direction low high
                dict set buses $bus [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
            } else {
                dict set buses $bus [list $direction $bit $bit]
            }
        } else {
            dict set buses $name [list $direction "" ""]
        }
    }
    file mkdir $out
    set verilog $out/wrapper_${corner}_${mode}.v
    set file [open $verilog w]
    puts $file "// integration wrapper of $cell_name, written by scripts/check_integration.tcl"
    puts $file "module ${cell_name}_wrapper ([join [lsort [dict keys $buses]] {, }]);"
    set connections {}
    foreach bus [lsort [dict keys $buses]] {
        lassign [dict get $buses $bus] direction low high
        puts $file "  $direction [expr {$low eq "" ? "" : "\[$high:$low\] "}]$bus;"
        lappend connections ".$bus\($bus\)"
    }
    puts $file "  $cell_name u_$cell_name ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $verilog
    link_design ${cell_name}_wrapper

    # clock at the block's pin, the kit's driver and load, budgets from the mean arrival
    # The clock is propagated: with an ideal clock OpenSTA takes the block's
    # min_clock_tree_path off every arc ('macro clock tree delay'), as if the
    # clock reached the block's registers with no delay.
    create_clock -name clk -period $period [get_ports $clock_port]
    set_propagated_clock [get_clocks clk]
    set_clock_uncertainty -setup [dict get $settings setup] [get_clocks clk]
    set_clock_uncertainty -hold [dict get $settings hold] [get_clocks clk]
    set held {}
    if {[dict get $settings scan_en] ne ""} {
        set_case_analysis [dict get $settings scan_en] [get_ports scan_en]
        lappend held scan_en
    }
    set_driving_cell -lib_cell $driver_cell -pin Y [all_inputs -no_clocks]
    set_load $load_ff [all_outputs]
    # The top's on-chip variation, as the block's own SDC has it. It reaches the
    # block's clock-to-output arcs, which the views give without variation, and
    # not its setup and hold checks, which carry the block's own.
    set_timing_derate -early $derate_early -cell_delay
    set_timing_derate -late $derate_late -cell_delay
    set_timing_derate -early $derate_early -net_delay
    set_timing_derate -late $derate_late -net_delay
    # The neighbours' clock stands for the chip's tree beyond the block's pin, a
    # path that the block's does not share, so it takes the derates too: late
    # where it launches an input's latest arrival or checks an output's hold,
    # early where it launches an input's earliest arrival or captures an output.
    set late [expr {$mean * $derate_late}]
    set early [expr {$mean * $derate_early}]
    puts [format "%s: %s, mean clock arrival %.1f ps (%s), %.1f to %.1f ps with the derates; inputs arrive at %s" \
        $label [file tail $lib_path] $mean $source $early $late \
        [expr {$input_arrival eq "budget" ? "that arrival plus the budget" : "that arrival plus the period less the budget"}]]
    set ports {}
    foreach port [concat [get_ports -quiet [all_inputs -no_clocks]] [get_ports -quiet [all_outputs]]] {
        set name [get_full_name $port]
        set group [group_of $name]
        if {$group eq ""} {
            puts "FAIL $label: port $name is in no group of the specification"
            continue
        }
        set budget [dict get $settings budget]
        if {$budget eq ""} {
            set budget [lindex [dict get $port_groups $group] 2]
        }
        if {[get_property $port direction] eq "input"} {
            set arrival [expr {$input_arrival eq "budget" ? $budget : $period - $budget}]
            set_input_delay -clock clk -max [expr {$late + $arrival}] $port
            set_input_delay -clock clk -min $early $port
        } else {
            set_output_delay -clock clk -max [expr {$budget - $early}] $port
            set_output_delay -clock clk -min [expr {-$late}] $port
        }
        lappend ports [list $name $group $port]
    }

    # slack at every port, worst of each group, inputs and outputs apart
    set failed 0
    set unconstrained {}
    set worst [dict create]
    foreach entry $ports {
        lassign $entry name group port
        if {$name in $held} continue
        set direction [get_property $port direction]
        set slacks {}
        foreach side {max min} {
            set slack [get_property $port slack_$side]
            if {$slack eq "" || abs($slack) > 1e20} {
                set slack ""
            }
            lappend slacks $slack
        }
        if {[lindex $slacks 0] eq "" && [lindex $slacks 1] eq ""} {
            if {$name ni $no_arc_ports} {
                lappend unconstrained $name
            }
            continue
        }
        foreach side {setup hold} slack $slacks {
            if {$slack eq ""} {
                puts "FAIL $label: $name has no $side check"
                set failed 1
                continue
            }
            set key "$direction $side"
            if {![dict exists $worst $group $key] || $slack < [lindex [dict get $worst $group $key] 0]} {
                dict set worst $group $key [list $slack $name]
            }
            if {$slack < 0} {
                puts [format "FAIL %s: %s %s slack %.1f ps" $label $name $side $slack]
                set failed 1
            }
        }
    }
    if {[llength $unconstrained]} {
        puts "FAIL $label: no path times [llength $unconstrained] ports: [lrange $unconstrained 0 9]"
        set failed 1
    }
    if {[llength $held]} {
        puts "$label: [join $held {, }] held by case analysis, not timed"
    }
    puts "$label: worst slack in ps, and its port"
    set columns {{input setup} {input hold} {output setup} {output hold}}
    puts [format "%-6s %-7s %-24s %-24s %-24s %-24s" group budget {*}$columns]
    dict for {group spec} $port_groups {
        set budget [expr {[dict get $settings budget] ne "" ? [dict get $settings budget] : [lindex $spec 2]}]
        set cells [list $group $budget]
        foreach key $columns {
            if {[dict exists $worst $group $key]} {
                lassign [dict get $worst $group $key] slack name
                lappend cells [format "%7.1f %-16s" $slack $name]
            } else {
                lappend cells [format "%7s" -]
            }
        }
        puts [format "%-6s %-7s %-24s %-24s %-24s %-24s" {*}$cells]
    }
    report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins} -digits 1 \
        > $out/paths_${corner}_${mode}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins} -digits 1 \
        > $out/paths_${corner}_${mode}_hold.rpt
    puts "$label: [expr {$failed ? "FAIL" : "PASS"}]"
    exit [expr {$failed ? 1 : 0}]
}

if {[setting INTEGRATION_CORNER ""] ne ""} {
    time_wrapper $::env(INTEGRATION_CORNER) $::env(INTEGRATION_MODE)
}

# ---------------------------------------------------------------------------
# the check: abstract and Liberty here, timing in a session for each corner and mode
puts "integration: LEF $lef_path"
dict for {corner path} $lib_paths {
    puts "integration: [string toupper $corner] Liberty $path"
}
puts "integration: kit $platform_dir"
foreach path [list $tech_lef $lef_path {*}[dict values $lib_paths]] {
    if {![file isfile $path]} {
        cannot_run integration "no file $path (make views writes build/views)"
    }
}
if {$input_arrival ni {budget period_minus_budget}} {
    cannot_run integration "INTEGRATION_INPUT_ARRIVAL is '$input_arrival', not budget or period_minus_budget"
}

# abstract
puts "checking the abstract"
read_lef $tech_lef
read_lef $lef_path
set master [[ord::get_db] findMaster $cell_name]
if {$master eq "NULL"} {
    cannot_run integration "$lef_path has no macro $cell_name"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "  %s, %s, %.3f by %.3f um" $cell_name [$master getType] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
if {[$master getType] ne "BLOCK"} {
    fault "edge: $cell_name is of class [$master getType], not BLOCK"
}

proc edges_of {box} {
    global width height
    set edges {}
    if {[$box xMin] <= 0} { lappend edges west }
    if {[$box xMax] >= $width} { lappend edges east }
    if {[$box yMin] <= 0} { lappend edges south }
    if {[$box yMax] >= $height} { lappend edges north }
    return $edges
}

set lef_ports [dict create]
set on_edge [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {[dict exists $supply_pins $name]} {
        if {$type ne [dict get $supply_pins $name]} {
            fault "supply: $name is of use $type, not [dict get $supply_pins $name]"
        }
        set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
        if {$layers ne $supply_layer} {
            fault "supply: $name has shapes on [join $layers {, }], not on $supply_layer alone"
        }
        puts "  $name: [llength $boxes] shapes on [join $layers {, }]"
        continue
    }
    if {$type in {POWER GROUND}} {
        fault "supply: $name is a $type pin that the interface does not have"
        continue
    }
    dict set lef_ports $name [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
    set group [group_of $name]
    if {$group eq ""} {
        fault "edge $name: the port is in no group of the specification"
        continue
    }
    set expected [lindex [dict get $port_groups $group] 1]
    set edges {}
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $signal_layers} {
            fault "layer $name: a shape on $layer, outside [lindex $signal_layers 0] to [lindex $signal_layers end]"
        }
        lappend edges {*}[edges_of $box]
    }
    set edges [lsort -unique $edges]
    if {$edges ne $expected} {
        fault "edge $name: on [expr {[llength $edges] ? [join $edges { and }] : "no edge"}], the interface has it on the $expected edge"
    } else {
        dict lappend on_edge $expected $name
    }
}
foreach {name type} $supply_pins {
    if {[$master findMTerm $name] eq "NULL"} {
        fault "supply: no pin $name"
    }
}
dict for {edge names} $on_edge {
    puts "  [llength $names] signal pins on the $edge edge as specified"
}

# obstructions: the whole outline on each layer from M1 to M7, nothing above
set obstructions [dict create]
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# the share of the outline that a union of boxes covers
proc covered {boxes} {
    global width height
    set xs [list 0 $width]
    set ys [list 0 $height]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend xs [expr {max(0, min($width, $x0))}] [expr {max(0, min($width, $x1))}]
        lappend ys [expr {max(0, min($height, $y0))}] [expr {max(0, min($height, $y1))}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0.0
    for {set i 0} {$i + 1 < [llength $xs]} {incr i} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j + 1 < [llength $ys]} {incr j} {
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    set area [expr {$area + double([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
                    break
                }
            }
        }
    }
    return [expr {$area / (double($width) * $height)}]
}
foreach layer $obstructed_layers {
    set share [expr {[dict exists $obstructions $layer] ? [covered [dict get $obstructions $layer]] : 0.0}]
    if {$share < 1.0} {
        fault [format "obstruction: %s is obstructed over %.2f%% of the block, not all of it" $layer [expr {100 * $share}]]
    }
}
puts "  obstructions on [join [lsort -dictionary [dict keys $obstructions]] {, }]"
foreach layer $free_layers {
    if {[dict exists $obstructions $layer]} {
        fault "obstruction: $layer, which the chip's grid uses, is obstructed"
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq $layer} {
                    fault "layer [$mterm getName]: a pin shape on $layer, which the chip's grid uses"
                }
            }
        }
    }
}

# Liberty
set models [dict create]
dict for {corner path} $lib_paths {
    set label [string toupper $corner]
    puts "checking the $label Liberty"
    set model [read_liberty_model $path]
    dict set models $corner $model
    if {[dict get $model cell] ne $cell_name} {
        fault "liberty $label: the cell is '[dict get $model cell]', not $cell_name"
    }
    if {[dict get $model time_unit] ne "1ps"} {
        fault "liberty $label: time unit [dict get $model time_unit], not 1ps"
    }
    set pins [dict remove [dict get $model pins] {*}[dict keys $supply_pins]]
    set missing [lmap name [dict keys $lef_ports] {expr {[dict exists $pins $name] ? [continue] : $name}}]
    set extra [lmap name [dict keys $pins] {expr {[dict exists $lef_ports $name] ? [continue] : $name}}]
    if {[llength $missing]} {
        fault "ports $label: [llength $missing] ports of the LEF are not in the Liberty: [lrange $missing 0 9]"
    }
    if {[llength $extra]} {
        fault "ports $label: [llength $extra] pins of the Liberty are not in the LEF: [lrange $extra 0 9]"
    }
    # the clock's insertion delay
    set low [clock_tree_path $model min_clock_tree_path]
    set high [clock_tree_path $model max_clock_tree_path]
    if {$low eq "" || $high eq ""} {
        fault "insertion $label: $clock_port has no min_clock_tree_path and max_clock_tree_path arcs"
        set low 0.0
    } elseif {$low <= 0.0 || $high < $low} {
        fault "insertion $label: the clock tree path arcs give $low to $high ps, no built tree's insertion delay"
    } else {
        puts [format "  clock insertion %.1f to %.1f ps" $low $high]
    }
    set counts [dict create]
    set below {}
    set clock_to_output {}
    dict for {name pin} $pins {
        if {![dict exists $lef_ports $name]} continue
        set direction [dict get $pin direction]
        if {$direction ne [dict get $lef_ports $name]} {
            fault "ports $label: $name is an $direction in the Liberty and an [dict get $lef_ports $name] in the LEF"
        }
        if {$name eq $clock_port} {
            if {![dict get $pin clock]} {
                fault "ports $label: $clock_port is not a clock pin"
            }
            continue
        }
        set types [lsort -unique [lmap arc [dict get $pin arcs] {expr {[dict get $arc related] eq $clock_port ? [dict get $arc type] : [continue]}}]]
        set wanted [expr {$direction eq "input" ? {hold_rising setup_rising} : {rising_edge}}]
        if {$types eq ""} {
            if {$name in $no_arc_ports} {
                dict incr counts "no arc, ignored or constant by the specification"
            } else {
                fault "arc $label: $name has no arc or check"
            }
            continue
        }
        if {$types ne $wanted} {
            fault "arc $label: $name has [join $types {, }], not [join $wanted {, }] from $clock_port"
            continue
        }
        dict incr counts [expr {$direction eq "input" ? "inputs with setup and hold" : "outputs with clock-to-output"}]
        if {$direction eq "output"} {
            set values [table_values [lindex [arcs_of $model $name rising_edge] 0] {cell_rise cell_fall}]
            set fastest [tcl::mathfunc::min {*}$values]
            dict set clock_to_output $name [tcl::mathfunc::max {*}$values]
            if {$fastest <= $low} {
                lappend below [format "%s (%.1f ps)" $name $fastest]
            }
        }
    }
    dict for {what count} $counts {
        puts "  $count $what"
    }
    if {[llength $below]} {
        fault "insertion $label: [llength $below] clock-to-output arcs are no longer than the earliest clock arrival, [format %.1f $low] ps, so they leave out the insertion delay: [lrange $below 0 4]"
    }
    dict set models $corner clock_to_output $clock_to_output
}
# A fast view as slow as the slow one was written with the slow corner loaded.
if {[dict exists $models ss] && [dict exists $models ff]} {
    set ss_high [clock_tree_path [dict get $models ss] max_clock_tree_path]
    set ff_high [clock_tree_path [dict get $models ff] max_clock_tree_path]
    if {$ss_high ne "" && $ff_high ne "" && $ff_high > 0.9 * $ss_high} {
        fault [format "corners: the FF insertion delay, %.1f ps, is not 10%% below the SS one, %.1f ps" $ff_high $ss_high]
    }
    set alike {}
    dict for {name slow} [dict get $models ss clock_to_output] {
        if {[dict exists $models ff clock_to_output $name] && [dict get $models ff clock_to_output $name] > 0.9 * $slow} {
            lappend alike $name
        }
    }
    if {[llength $alike]} {
        fault "corners: [llength $alike] FF clock-to-output arcs are not 10% below their SS ones: [lrange $alike 0 4]"
    }
}

# timing, a session for each corner and mode
set threads [setting INTEGRATION_THREADS 1]
file mkdir $out
foreach corner [dict keys $lib_paths] {
    foreach mode [dict keys $modes] {
        puts "timing the wrapper at [string toupper $corner] in $mode"
        set log $out/integration_${corner}_${mode}.log
        set ::env(INTEGRATION_CORNER) $corner
        set ::env(INTEGRATION_MODE) $mode
        set ::env(PLATFORM_DIR) $platform_dir
        catch {exec openroad -exit -no_init -threads $threads [file normalize [info script]] >& $log}
        unset ::env(INTEGRATION_CORNER) ::env(INTEGRATION_MODE)
        set file [open $log]
        set text [read $file]
        close $file
        set verdict ""
        set misses 0
        foreach line [split $text "\n"] {
            if {[string match "FAIL *" $line] && [incr misses] > 10} continue
            if {[regexp {^(FAIL |integration |group )} $line] || [regexp {^(mesh|miss|bank|test) } $line]} {
                puts "  $line"
            }
            regexp "^integration $corner $mode: (PASS|FAIL)\$" $line -> verdict
        }
        if {$misses > 10} {
            puts "  ... and [expr {$misses - 10}] more FAIL lines in $log"
        }
        if {$verdict eq ""} {
            fault "timing [string toupper $corner] $mode: the session ended without a verdict (see $log)"
        } elseif {$verdict eq "FAIL"} {
            fault "timing [string toupper $corner] $mode: slack or checks missed (see $log)"
        }
    }
}

verdict integration [expr {$faults == 0}]
