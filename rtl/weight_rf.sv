// Weight table macro
module weight_rf (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [47:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [5:0]  weight,
  input  logic [7:0]  slot_enable
);
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [63:0] macro_data;
  logic [15:0] unused_data;

  // Repeat the weight in every slot, enable one slot by its mask
  // Only the 6 data and 8 slot signals need hold delay, ahead of this fan-out.
  assign write_data = {16'd0, {8{weight}}};

  always_comb begin
    write_mask = '0;
    for (int slot = 0; slot < 8; slot++)
      write_mask[slot*6 +: 6] = {6{slot_enable[slot]}};
  end

  fakeregfile_128x64 u_macro (
    .rdata_out (macro_data),
    .raddr_in  (read_row),
    .ren_in    (read_enable & ~scan_en),
    .rclk      (clk),
    .waddr_in  (write_row),
    .wen_in    (write_enable & ~scan_en),
    .wclk      (clk),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  assign read_data = macro_data[47:0];
  assign unused_data = macro_data[63:48];
endmodule
