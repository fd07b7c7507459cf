# llc_tag functional mode

# slice clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low, because functional mode never shifts the chains.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they take a wider derate.
foreach macro {fakeram7_2048x39 fakeregfile_128x64 fakeram7_64x256} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# mesh stop, south edge
set mesh_in [get_ports {req_valid req_flit[*] rsp_ready}]
set mesh_out [get_ports {req_ready rsp_valid rsp_data[*]}]
set_input_delay {*}$outside -max 450 $mesh_in
set_input_delay {*}$outside -min 0 $mesh_in
set_output_delay {*}$outside -max 450 $mesh_out
set_output_delay {*}$outside -min 0 $mesh_out

# miss handling, west edge
set miss_in [get_ports {fill_valid fill_data[*] victim_ready}]
set miss_out [get_ports {fill_ready victim_valid victim_data[*]}]
set_input_delay {*}$outside -max 500 $miss_in
set_input_delay {*}$outside -min 0 $miss_in
set_output_delay {*}$outside -max 500 $miss_out
set_output_delay {*}$outside -min 0 $miss_out

# data-bank command, east edge
set bank_out [get_ports {bank_cmd_valid bank_cmd[*]}]
set_output_delay {*}$outside -max 350 $bank_out
set_output_delay {*}$outside -min 0 $bank_out

# reset and scan, south edge
set test_in [get_ports {rst_n scan_en scan_in[*]}]
set test_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 500 $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max 500 $test_out
set_output_delay {*}$outside -min 0 $test_out
