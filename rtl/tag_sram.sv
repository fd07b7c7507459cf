// Tag array macro wrapper

module tag_sram
  import llc_tag_pkg::*;
(
  input  logic              clk,
  input  logic              enable,
  input  logic              write,
  input  logic [SET_W-1:0]  addr,
  input  logic [CODE_W-1:0] write_data,
  output logic [CODE_W-1:0] read_data
);

  fakeram7_2048x39 u_macro (
    .rd_out  (read_data),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
