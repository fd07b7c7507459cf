// Sampler RAM model
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  logic [255:0] memory [64];

  // Write the whole word
  always_ff @(posedge clk)
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;

  // Read, unknown after a write
  always_ff @(posedge clk)
    if (ce_in)
      rd_out <= we_in ? 'x : memory[addr_in];
endmodule
