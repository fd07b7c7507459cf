// Weight register file model
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic        wclk,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);
  logic [63:0] memory [128];

  // Write the bits whose mask is set
  always_ff @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // Read, unknown when a write of the same row shares the edge
  // The check samples the write port at the read edge, which is exact because
  // both clock pins are driven by one net.
  always_ff @(posedge rclk)
    if (ren_in)
      rdata_out <= (wen_in && waddr_in == raddr_in) ? 'x : memory[raddr_in];
endmodule
