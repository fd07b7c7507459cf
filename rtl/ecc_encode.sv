// SEC-DED check bits

module ecc_encode
  import llc_tag_pkg::*;
(
  input  logic [ENTRY_W-1:0] data,
  output logic [CHECK_W-1:0] check
);

  always_comb begin
    for (int r = 0; r < CHECK_W; r++) begin
      check[r] = ^(data & ECC_ROW[r]);
    end
  end

endmodule
