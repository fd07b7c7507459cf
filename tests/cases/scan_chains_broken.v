// Sixteen scan chains of two flip-flops. Chain 5 ends in an extra inverter and
// chain 9 feeds its second flip-flop from scan_in, so both disagree with scan_chains_small.txt.
module llc_tag (clk,
    rst_n,
    scan_en,
    scan_in,
    req_valid,
    req_flit,
    rsp_ready,
    fill_valid,
    fill_data,
    victim_ready,
    scan_out,
    req_ready,
    rsp_valid,
    rsp_data,
    fill_ready,
    victim_valid,
    victim_data,
    bank_cmd_valid,
    bank_cmd);
 input clk;
 input rst_n;
 input scan_en;
 input [15:0] scan_in;
 input req_valid;
 input [79:0] req_flit;
 input rsp_ready;
 input fill_valid;
 input [63:0] fill_data;
 input victim_ready;
 output [15:0] scan_out;
 output req_ready;
 output rsp_valid;
 output [63:0] rsp_data;
 output fill_ready;
 output victim_valid;
 output [55:0] victim_data;
 output bank_cmd_valid;
 output [23:0] bank_cmd;

 wire chain0_0;
 wire chain0_1;
 wire chain1_0;
 wire chain1_1;
 wire chain2_0;
 wire chain2_1;
 wire chain3_0;
 wire chain3_1;
 wire chain4_0;
 wire chain4_1;
 wire chain5_0;
 wire chain5_1;
 wire chain6_0;
 wire chain6_1;
 wire chain7_0;
 wire chain7_1;
 wire chain8_0;
 wire chain8_1;
 wire chain9_0;
 wire chain9_1;
 wire chain10_0;
 wire chain10_1;
 wire chain11_0;
 wire chain11_1;
 wire chain12_0;
 wire chain12_1;
 wire chain13_0;
 wire chain13_1;
 wire chain14_0;
 wire chain14_1;
 wire chain15_0;
 wire chain15_1;
 wire chain5_end;
 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_0));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_0), .QN(chain0_1));
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_0));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_0), .QN(chain1_1));
 SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_0));
 SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_0), .QN(chain2_1));
 SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_0));
 SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_0), .QN(chain3_1));
 SDFHx1_ASAP7_75t_R chain4_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_0));
 SDFHx1_ASAP7_75t_R chain4_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4_0), .QN(chain4_1));
 SDFHx1_ASAP7_75t_R chain5_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_0));
 SDFHx1_ASAP7_75t_R chain5_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain5_0), .QN(chain5_1));
 SDFHx1_ASAP7_75t_R chain6_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_0));
 SDFHx1_ASAP7_75t_R chain6_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain6_0), .QN(chain6_1));
 SDFHx1_ASAP7_75t_R chain7_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_0));
 SDFHx1_ASAP7_75t_R chain7_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain7_0), .QN(chain7_1));
 SDFHx1_ASAP7_75t_R chain8_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_0));
 SDFHx1_ASAP7_75t_R chain8_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain8_0), .QN(chain8_1));
 SDFHx1_ASAP7_75t_R chain9_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_0));
 SDFHx1_ASAP7_75t_R chain9_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_1));
 SDFHx1_ASAP7_75t_R chain10_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(chain10_0));
 SDFHx1_ASAP7_75t_R chain10_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain10_0), .QN(chain10_1));
 SDFHx1_ASAP7_75t_R chain11_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(chain11_0));
 SDFHx1_ASAP7_75t_R chain11_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain11_0), .QN(chain11_1));
 SDFHx1_ASAP7_75t_R chain12_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(chain12_0));
 SDFHx1_ASAP7_75t_R chain12_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain12_0), .QN(chain12_1));
 SDFHx1_ASAP7_75t_R chain13_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(chain13_0));
 SDFHx1_ASAP7_75t_R chain13_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain13_0), .QN(chain13_1));
 SDFHx1_ASAP7_75t_R chain14_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(chain14_0));
 SDFHx1_ASAP7_75t_R chain14_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain14_0), .QN(chain14_1));
 SDFHx1_ASAP7_75t_R chain15_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(chain15_0));
 SDFHx1_ASAP7_75t_R chain15_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain15_0), .QN(chain15_1));
 INVx1_ASAP7_75t_R chain5_inverter (.A(chain5_1), .Y(chain5_end));
 assign scan_out[0] = chain0_1;
 assign scan_out[1] = chain1_1;
 assign scan_out[2] = chain2_1;
 assign scan_out[3] = chain3_1;
 assign scan_out[4] = chain4_1;
 assign scan_out[5] = chain5_end;
 assign scan_out[6] = chain6_1;
 assign scan_out[7] = chain7_1;
 assign scan_out[8] = chain8_1;
 assign scan_out[9] = chain9_1;
 assign scan_out[10] = chain10_1;
 assign scan_out[11] = chain11_1;
 assign scan_out[12] = chain12_1;
 assign scan_out[13] = chain13_1;
 assign scan_out[14] = chain14_1;
 assign scan_out[15] = chain15_1;
 assign req_ready = 1'b0;
 assign rsp_valid = 1'b0;
 assign rsp_data = 64'b0;
 assign fill_ready = 1'b0;
 assign victim_valid = 1'b0;
 assign victim_data = 56'b0;
 assign bank_cmd_valid = 1'b0;
 assign bank_cmd = 24'b0;
endmodule
