# llc_tag clock tree: insertion delay, skew and gated share

source [file join [file dirname [info script]] check_common.tcl]

set check clock_tree
set insertion_limit 350.0
set skew_limit 80.0
set gated_target 90.0
set groups {
    tag fakeram7_2048x39
    weight fakeregfile_128x64
    sampler fakeram7_64x256
}
set group_titles {
    tag "tag macros"
    weight "weight tables"
    sampler "sampler macros"
    flops "flip-flops"
    all "all sinks"
}

set database [latest_database $check]
puts "$check: reading $database"
read_slow_libraries
read_design $database
set block [ord::get_db_block]
set failed 0

# gated share: trace each flip-flop's clock back through buffers and inverters
puts "$check: tracing flip-flop clocks"
proc clock_source {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 1000} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [expr {[llength [$net getBTerms]] > 0 ? "port" : "undriven"}]
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            return gate
        }
        set inputs {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                lappend inputs [$mterm getName]
            }
        }
        if {[llength $inputs] != 1} {
            return "other [$master getName]"
        }
        set net [[[$driver getInst] findITerm [lindex $inputs 0]] getNet]
    }
    return [expr {$net eq "NULL" ? "open" : "loop"}]
}
set flops 0
set gated 0
set other_sources {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    incr flops
    set clock_pin NULL
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            set clock_pin $iterm
        }
    }
    if {$clock_pin eq "NULL"} {
        cannot_run $check "no clock pin found on [$inst getName] ([$master getName])"
    }
    set source [clock_source [$clock_pin getNet]]
    if {$source eq "gate"} {
        incr gated
    } elseif {$source ne "port"} {
        dict incr other_sources $source
    }
}
if {$flops == 0} {
    cannot_run $check "$database holds no flip-flop"
}
if {[dict size $other_sources] > 0} {
    puts "$check: flip-flop clocks from neither a gate nor the port: $other_sources"
    set failed 1
}
set gated_share [expr {100.0 * $gated / $flops}]
puts [format "%s: %d of %d flip-flops behind a clock gate, %.1f%%, target at least %.0f%%" \
    $check $gated $flops $gated_share $gated_target]
if {$gated_share < $gated_target} {
    puts "$check: gated share below target"
    set failed 1
}

# A built tree leaves only buffers and gates on the clock port's net.
set clock_port [$block findBTerm [setting CLOCK_PORT clk]]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    cannot_run $check "$database has no clock port net"
}
set root_sinks 0
foreach iterm [[$clock_port getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        incr root_sinks
    }
}
if {$root_sinks > 0} {
    cannot_run $check "$database has no clock tree ($root_sinks flip-flops and macros on the clock port's net)"
}

# extracted parasitics of this database, or those that CLOCK_SPEF names
set spef [setting CLOCK_SPEF [file rootname $database].spef]
if {![file exists $spef]} {
    cannot_run $check "no parasitics: $spef does not exist; insertion and skew need the routed database's SPEF"
}
if {[setting CLOCK_SPEF ""] eq "" && [file mtime $spef] < [file mtime $database]} {
    cannot_run $check "$spef is older than $database"
}
puts "$check: reading $spef"
read_spef $spef

# func mode at the slow corner, propagated clocks
read_sdc [setting CLOCK_SDC $project/constraints/func.sdc]
set_propagated_clock [all_clocks]

# late rise arrival at every sink: flip-flop clock pins and every macro clock pin
# Search the graph first, because a property query alone does not.
sta::worst_slack_cmd max
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set group flops
    dict for {name macro} $groups {
        if {$master eq $macro} {
            set group $name
        }
    }
    dict set arrivals [get_full_name $pin] [list $group [get_property $pin arrival_max_rise]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set group ""
    dict for {name macro} $groups {
        if {[[$inst getMaster] getName] eq $macro} {
            set group $name
        }
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} {
            dict set arrivals [get_full_name $pin] [list $group [get_property $pin arrival_max_rise]]
        }
    }
}
set figures {}
dict for {pin entry} $arrivals {
    lassign $entry group arrival
    if {$group eq ""} {
        cannot_run $check "$pin belongs to a macro outside the plan"
    }
    if {![string is double -strict $arrival]} {
        cannot_run $check "no clock arrival at $pin"
    }
    dict lappend figures $group $arrival
    dict lappend figures all $arrival
}

# table for the clock note
set table_path [setting CLOCK_TABLE $checks_build/clock_tree.rst]
file mkdir [file dirname $table_path]
set table [open $table_path w]
puts $table ".. Written by scripts/check_clock_tree.tcl from [file tail $database] and [file tail $spef]"
puts $table ".. (func mode, slow corner, late arrivals with OCV derate)."
puts $table ""
puts $table ".. list-table:: Clock tree"
puts $table "   :header-rows: 1"
puts $table ""
puts $table "   * - Sinks"
puts $table "     - Count"
puts $table "     - Insertion min (ps)"
puts $table "     - Insertion max (ps)"
puts $table "     - Skew (ps)"
foreach group {tag weight sampler flops all} {
    if {![dict exists $figures $group]} {
        cannot_run $check "no sink of the group [dict get $group_titles $group]"
    }
    set values [dict get $figures $group]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set skew [expr {$high - $low}]
    puts [format "%s: %-14s %5d sinks, insertion %6.1f to %6.1f ps, skew %5.1f ps" \
        $check [dict get $group_titles $group] [llength $values] $low $high $skew]
    puts $table "   * - [dict get $group_titles $group]"
    puts $table "     - [llength $values]"
    puts $table [format "     - %.1f" $low]
    puts $table [format "     - %.1f" $high]
    puts $table [format "     - %.1f" $skew]
}
puts $table ""
puts $table [format "%d of %d flip-flops (%.1f%%) take their clock through at least one clock gate." \
    $gated $flops $gated_share]
close $table
puts "$check: table written to $table_path"

# limits over all sinks
set values [dict get $figures all]
set insertion [tcl::mathfunc::max {*}$values]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$values]}]
puts [format "%s: insertion %.1f ps, limit %.0f ps" $check $insertion $insertion_limit]
puts [format "%s: skew %.1f ps, limit %.0f ps" $check $skew $skew_limit]
if {$insertion > $insertion_limit || $skew > $skew_limit} {
    set failed 1
}
verdict $check [expr {!$failed}]
