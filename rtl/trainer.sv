// Weight trainer
module trainer (
  input  logic             clk,
  input  logic             rst_q,
  input  logic             request,
  input  logic             request_up,
  input  logic [5:0][9:0]  request_index,
  input  logic [5:0][47:0] row_data,
  output logic             read_pending,
  output logic             write_pending,
  output logic [5:0][9:0]  index,
  output logic [5:0][5:0]  weight
);
  logic up;

  // Step through the read and write slots
  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_pending <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      read_pending <= request;
      write_pending <= read_pending;
    end
  end

  // Hold the indices until the write
  always_ff @(posedge clk) begin
    if (request) begin
      up <= request_up;
      index <= request_index;
    end
  end

  // Step each weight read by one, saturating
  for (genvar t = 0; t < 6; t++) begin : gen_table
    logic [5:0] old_weight;
    logic       saturated;

    assign old_weight = row_data[t][index[t][2:0]*6 +: 6];
    assign saturated = up ? (old_weight == 6'b011111) : (old_weight == 6'b100000);
    assign weight[t] = saturated ? old_weight : old_weight + (up ? 6'd1 : 6'h3f);
  end
endmodule
