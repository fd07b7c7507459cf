// Two-bit counter behind a clock gate and a flag register
module tiny(clk, rst_n, enable, scan_en, data_in, flag_out);
  input clk;
  input rst_n;
  input enable;
  input scan_en;
  input data_in;
  output flag_out;
  wire gated_clk;
  wire [1:0] count_n;
  wire flag_n;
  wire count_d0, count_d1, flag_d, sum, count1;
  ICGx1_ASAP7_75t_R \u_gate.u_cell  (.CLK(clk), .ENA(enable), .GCLK(gated_clk), .SE(scan_en));
  AND2x2_ASAP7_75t_R _1_ (.A(count_n[0]), .B(rst_n), .Y(count_d0));
  XOR2x2_ASAP7_75t_R _2_ (.A(count_n[1]), .B(count_n[0]), .Y(sum));
  AND2x2_ASAP7_75t_R _3_ (.A(sum), .B(rst_n), .Y(count_d1));
  INVx1_ASAP7_75t_R _4_ (.A(count_n[1]), .Y(count1));
  AND2x2_ASAP7_75t_R _5_ (.A(data_in), .B(count1), .Y(flag_d));
  DFFHQNx1_ASAP7_75t_L \count[0]$_DFFE_PP_  (.CLK(gated_clk), .D(count_d0), .QN(count_n[0]));
  DFFHQNx1_ASAP7_75t_L \count[1]$_DFFE_PP_  (.CLK(gated_clk), .D(count_d1), .QN(count_n[1]));
  DFFHQNx1_ASAP7_75t_L \flag$_DFF_P_  (.CLK(clk), .D(flag_d), .QN(flag_n));
  INVx1_ASAP7_75t_R _6_ (.A(flag_n), .Y(flag_out));
endmodule
