// Predictor feature hash
module feature_hash (
  input  logic [15:0]     pc,
  input  logic [43:0]     address,
  output logic [5:0][9:0] index
);
  assign index[0] = pc[9:0] ^ {4'd0, pc[15:10]};
  assign index[1] = pc[15:6] ^ address[15:6];
  assign index[2] = address[25:16] ^ address[35:26] ^ {2'd0, address[43:36]};
  assign index[3] = {pc[3:0], address[5:0]} ^ pc[15:6];
  assign index[4] = {address[5:0], pc[3:0]} ^ pc[13:4];
  assign index[5] = address[16:7] ^ {pc[4:0], pc[15:11]};
endmodule
