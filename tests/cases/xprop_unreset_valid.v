// Control outputs of the four-state reset check. rsp_valid is a flip-flop that
// holds its own value and has no reset, so it stays unknown.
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

 wire reset;
 wire rsp_valid_next;
 INVx1_ASAP7_75t_R reset_inverter (.A(rst_n), .Y(reset));
 DFFHQNx1_ASAP7_75t_R req_ready_reg (.CLK(clk), .D(reset), .QN(req_ready));
 INVx1_ASAP7_75t_R rsp_valid_inverter (.A(rsp_valid), .Y(rsp_valid_next));
 DFFHQNx1_ASAP7_75t_R rsp_valid_reg (.CLK(clk), .D(rsp_valid_next), .QN(rsp_valid));
 assign scan_out = 16'b0;
 assign rsp_data = 64'b0;
 assign fill_ready = 1'b0;
 assign victim_valid = 1'b0;
 assign victim_data = 56'b0;
 assign bank_cmd_valid = 1'b0;
 assign bank_cmd = 24'b0;
endmodule
