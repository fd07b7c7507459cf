# llc_tag stage start

source $::env(FLOW_DIR)/settings.tcl
set build $::env(FLOW_BUILD)
set platform_dir $::env(PLATFORM_DIR)

# slow corner, three flavours and the macros' typical views
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_*]] {
        read_liberty $lib
    }
}
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# database of the stage before
read_db $stage_input
read_sdc $::env(FLOW_DIR)/../constraints/func.sdc

# Estimate clock wires on M5, because the platform's clock figure is that of M2.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
