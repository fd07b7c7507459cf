// One tag way: macro, read capture and correction

module tag_way
  import llc_tag_pkg::*;
(
  input  logic              clk,

  // macro access
  input  logic              enable,
  input  logic              write,
  input  logic [SET_W-1:0]  addr,
  input  logic [CODE_W-1:0] write_data,

  // S1 capture and S2 result
  input  logic              capture,
  output entry_t            entry,
  output logic              corrected,
  output logic              poisoned
);

  logic [CODE_W-1:0]  read_data;
  logic [CHECK_W-1:0] read_check;
  logic [ENTRY_W-1:0] captured_data;
  logic [CHECK_W-1:0] captured_syndrome;
  logic [ENTRY_W-1:0] corrected_data;

  tag_sram u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .addr       (addr),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // Form the syndrome in S1, behind the macro access
  ecc_encode u_syndrome (
    .data  (read_data[ENTRY_W-1:0]),
    .check (read_check)
  );

  always_ff @(posedge clk) begin
    if (capture) begin
      captured_data     <= read_data[ENTRY_W-1:0];
      captured_syndrome <= read_check ^ read_data[ENTRY_W +: CHECK_W];
    end
  end

  // Correct in S2
  ecc_decode u_correct (
    .data           (captured_data),
    .syndrome       (captured_syndrome),
    .corrected_data (corrected_data),
    .corrected      (corrected),
    .uncorrectable  (poisoned)
  );

  assign entry = entry_t'(corrected_data);

endmodule
