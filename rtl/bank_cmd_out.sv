// Data-bank command register

module bank_cmd_out
  import llc_tag_pkg::*;
(
  input  logic              clk,
  input  logic              clk_queue,
  input  logic              rst_q,

  // READ, WRITE_BACK and READ_VICTIM at E4, WRITE_FILL at E5
  input  logic              early_valid,
  input  bank_t             early_cmd,
  input  logic              fill_valid,
  input  bank_t             fill_cmd,

  output logic              bank_cmd_valid,
  output logic [BANK_W-1:0] bank_cmd
);

  // Load one command an edge, since E4 of one operation never meets E5 of another
  always_ff @(posedge clk) begin
    if (rst_q) begin
      bank_cmd_valid <= 1'b0;
    end else begin
      bank_cmd_valid <= early_valid | fill_valid;
    end
  end

  always_ff @(posedge clk_queue) begin
    if (early_valid) begin
      bank_cmd <= early_cmd;
    end else if (fill_valid) begin
      bank_cmd <= fill_cmd;
    end
  end

endmodule
