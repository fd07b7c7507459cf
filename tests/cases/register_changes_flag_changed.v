// The same counter built from other gates, and a flag that also needs count[0]
module tiny(clk, rst_n, enable, scan_en, data_in, flag_out);
  input clk;
  input rst_n;
  input enable;
  input scan_en;
  input data_in;
  output flag_out;
  wire gated_clk, clk_buffered;
  wire [1:0] count_n;
  wire flag_n;
  wire count_d0, count_d1, flag_d, count0, reset, same, data_n, flag_term;
  BUFx2_ASAP7_75t_R _10_ (.A(clk), .Y(clk_buffered));
  ICGx1_ASAP7_75t_R \u_gate.u_cell  (.CLK(clk_buffered), .ENA(enable), .GCLK(gated_clk), .SE(scan_en));
  INVx1_ASAP7_75t_R _11_ (.A(count_n[0]), .Y(count0));
  INVx1_ASAP7_75t_R _12_ (.A(rst_n), .Y(reset));
  NOR2x1_ASAP7_75t_R _13_ (.A(count0), .B(reset), .Y(count_d0));
  XNOR2x2_ASAP7_75t_R _14_ (.A(count_n[1]), .B(count_n[0]), .Y(same));
  NOR2x1_ASAP7_75t_R _15_ (.A(same), .B(reset), .Y(count_d1));
  INVx1_ASAP7_75t_R _16_ (.A(data_in), .Y(data_n));
  NOR2x1_ASAP7_75t_R _17_ (.A(data_n), .B(count_n[1]), .Y(flag_term));
  AND2x2_ASAP7_75t_R _18_ (.A(flag_term), .B(count_n[0]), .Y(flag_d));
  DFFHQNx1_ASAP7_75t_L \count[0]$_DFFE_PP_  (.CLK(gated_clk), .D(count_d0), .QN(count_n[0]));
  DFFHQNx1_ASAP7_75t_L \count[1]$_DFFE_PP_  (.CLK(gated_clk), .D(count_d1), .QN(count_n[1]));
  DFFHQNx1_ASAP7_75t_L \flag$_DFF_P_  (.CLK(clk_buffered), .D(flag_d), .QN(flag_n));
  INVx1_ASAP7_75t_R _19_ (.A(flag_n), .Y(flag_out));
endmodule
