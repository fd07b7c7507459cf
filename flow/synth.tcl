# llc_tag synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# elaborate and flatten
set synth_args [concat [env_var_or_empty SYNTH_ARGS] -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# Gate every register group that has a load enable. The test enable is tied low
# here and connected to scan_en below, since clockgate knows only constant ties.
set gate $::env(CLOCK_GATE_CELL)
set unit_gates [tee -q -s result.string select -list t:$gate]
clockgate -pos $gate ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
foreach cell [tee -q -s result.string select -list t:$gate] {
    if {$cell in $unit_gates} continue
    set name [lindex [split $cell /] 1]
    connect -port $name SE scan_en
}
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$gate

# Name each flip-flop after its register bit, so that netlist and RTL match by name.
splitnets
renames -wire t:*DFF*

# latches and flip-flops
if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
    techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# logic mapping
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
