// Six-weight adder
module weight_sum (
  input  logic [5:0][5:0] weight,
  output logic [8:0]      sum
);
  logic [2:0][6:0] pair;

  // Add neighbouring weights
  for (genvar p = 0; p < 3; p++) begin : gen_pair
    assign pair[p] = {weight[2*p][5], weight[2*p]} + {weight[2*p+1][5], weight[2*p+1]};
  end

  // Add the pairs
  assign sum = {{2{pair[0][6]}}, pair[0]} + {{2{pair[1][6]}}, pair[1]} + {{2{pair[2][6]}}, pair[2]};
endmodule
