# llc_tag scan flip-flop replacement

set stage_input $::env(SYNTH_RESULTS)/1_synth.odb
source $::env(FLOW_DIR)/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]

# Swap each DFFHQN for the SDFH of the same drive and flavour. The masters differ
# in pin count, so each flip-flop is made anew under its own name.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
}
puts "scan: $swapped flip-flops replaced"

# count the flip-flops behind a clock gate
set gated 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        incr gated
    }
}
puts [format "scan: %d of %d flip-flops gated (%.1f%%)" $gated $swapped [expr {100.0 * $gated / $swapped}]]

# Stop on any other edge-triggered cell, since it would stay off the chains.
set plain 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} continue
    if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $name]} {
        puts "scan: no scan twin for [$inst getName] ($name)"
        incr plain
    }
}
if {$plain > 0} {
    error "scan: $plain flip-flops cannot be replaced"
}

write_db $build/1_scan.odb
