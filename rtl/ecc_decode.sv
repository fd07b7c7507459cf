// SEC-DED correction from a precomputed syndrome

module ecc_decode
  import llc_tag_pkg::*;
(
  input  logic [ENTRY_W-1:0] data,
  input  logic [CHECK_W-1:0] syndrome,
  output logic [ENTRY_W-1:0] corrected_data,
  output logic               corrected,
  output logic               uncorrectable
);

  logic [ENTRY_W-1:0] flip;
  logic [CHECK_W-1:0] check_error;

  // Match the syndrome against every data column
  always_comb begin
    for (int i = 0; i < ENTRY_W; i++) begin
      logic [CHECK_W-1:0] column;
      for (int r = 0; r < CHECK_W; r++) begin
        column[r] = ECC_ROW[r][i];
      end
      flip[i] = (syndrome == column);
    end
  end

  // Match the check-bit columns
  always_comb begin
    for (int r = 0; r < CHECK_W; r++) begin
      check_error[r] = (syndrome == CHECK_W'(1 << r));
    end
  end

  assign corrected_data = data ^ flip;
  assign corrected      = |flip | |check_error;
  assign uncorrectable  = |syndrome & ~corrected;

endmodule
