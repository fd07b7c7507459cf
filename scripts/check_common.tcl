# llc_tag own checks, shared setup

set project [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set flow_build [setting FLOW_BUILD $project/build/flow]
set checks_build [setting CHECKS_BUILD $project/build/checks]
set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set macro_masters {fakeram7_2048x39 fakeregfile_128x64 fakeram7_64x256}

# Stop the check with a failure, because an input or a result is missing.
proc cannot_run {check message} {
    puts "$check: $message"
    puts "$check: FAIL (cannot run)"
    exit 1
}

proc verdict {check passed} {
    if {$passed} {
        puts "$check: PASS"
        exit 0
    }
    puts "$check: FAIL"
    exit 1
}

# The newest database of the flow, unless CHECK_DB names one. final.odb wins
# over the stage databases.
proc latest_database {check} {
    global flow_build
    set chosen [setting CHECK_DB ""]
    if {$chosen eq ""} {
        if {[file exists $flow_build/final.odb]} {
            set chosen $flow_build/final.odb
        } else {
            set found [glob -nocomplain -directory $flow_build *.odb]
            if {$found eq ""} {
                cannot_run $check "no database in $flow_build"
            }
            set chosen [lindex [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $found] end]
        }
    }
    if {![file exists $chosen]} {
        cannot_run $check "database $chosen does not exist"
    }
    return $chosen
}

# Read a database, or a DEF with the kit's LEFs.
proc read_design {path} {
    global platform_dir macro_masters
    if {[file extension $path] ne ".def"} {
        read_db $path
        return
    }
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_def $path
}

# Physical-only cells (taps, end caps, fill and decap) count as no cell.
proc is_physical_only {master} {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST \
                                  ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
        return 1
    }
    return [regexp {^(TAPCELL|FILLER|FILLCELL|DECAP)} [$master getName]]
}

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# slow corner, all three flavours and the macros' views
proc read_slow_libraries {} {
    global platform_dir macro_masters
    source $platform_dir/liberty_suppressions.tcl
    foreach vt {LVT RVT SLVT} {
        foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_*]] {
            read_liberty $lib
        }
    }
    foreach macro $macro_masters {
        read_liberty $platform_dir/lib/NLDM/$macro.lib
    }
}
