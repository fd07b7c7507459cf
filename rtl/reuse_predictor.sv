// Perceptron reuse predictor
module reuse_predictor (
  input  logic        clk,
  input  logic        clk_sampler,
  input  logic        rst_q,
  input  logic        sweep_active,
  input  logic [11:0] sweep_count,
  input  logic        scan_en,
  input  logic        s0_valid,
  input  logic        s0_demand,
  input  logic [43:0] s0_addr,
  input  logic [15:0] s0_pc,
  input  logic [8:0]  cfg_bypass_threshold,
  input  logic [8:0]  cfg_distant_threshold,
  input  logic [8:0]  cfg_dead_threshold,
  input  logic [7:0]  cfg_train_threshold,
  input  logic [3:0]  cfg_enables,
  input  logic [4:0]  cfg_sample_select,
  output logic [8:0]  s4_sum,
  output logic        s4_bypass,
  output logic        s4_dead,
  output logic [1:0]  s4_insert_age,
  output logic        sample_skip,
  output logic        pred_busy,
  output logic        sampler_busy
);
  logic [5:0][9:0] index;
  logic [5:0][47:0] row_data;
  logic [5:0] forward_hit;
  logic [5:0][5:0] forward_weight;

  logic training_request;
  logic training_up;
  logic [5:0][9:0] training_request_index;
  logic training_read;
  logic training_write;
  logic [5:0][9:0] training_index;
  logic [5:0][5:0] training_weight;
  logic sampler_pending;

  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic [5:0][2:0] s1_slot;
  logic [5:0] s1_forward;
  logic [5:0][5:0] s1_forward_weight;
  logic [5:0][5:0] read_weight;
  logic [5:0][5:0] s2_weight;
  logic [8:0] sum;
  logic [8:0] s3_sum;
  logic s4_distant;
  logic [4:0] unused_sweep_count;

  // Hash the six features in S0
  feature_hash u_hash (
    .pc      (s0_pc),
    .address (s0_addr),
    .index   (index)
  );

  // Weight tables, with the trainer on the read port in S5 and the write port in S6
  // The sweep writes every row of all tables in each block of 128 cycles.
  for (genvar t = 0; t < 6; t++) begin : gen_table
    logic [6:0] read_row;
    logic [6:0] write_row;
    logic [5:0] write_weight;
    logic [7:0] slot_enable;

    assign read_row = training_read ? training_index[t][9:3] : index[t][9:3];
    assign write_row = sweep_active ? sweep_count[6:0] : training_index[t][9:3];
    assign write_weight = sweep_active ? 6'd0 : training_weight[t];
    assign slot_enable = sweep_active ? 8'hff : 8'd1 << training_index[t][2:0];

    weight_rf u_weight (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (s0_valid | training_read),
      .read_row     (read_row),
      .read_data    (row_data[t]),
      .write_enable (sweep_active | training_write),
      .write_row    (write_row),
      .weight       (write_weight),
      .slot_enable  (slot_enable)
    );

    // Forward the row being written to a prediction read at the same edge
    // The macro's read data is unknown then. The trainer's own read of the row
    // is on the read port during this cycle, so the forwarded weight is taken
    // from it, or from the new weight when the slots agree.
    assign forward_hit[t] = training_write & (training_index[t][9:3] == index[t][9:3]);
    assign forward_weight[t] = (training_index[t][2:0] == index[t][2:0]) ? training_weight[t]
                             : row_data[t][index[t][2:0]*6 +: 6];
  end

  assign unused_sweep_count = sweep_count[11:7];

  // Advance the stage valids
  always_ff @(posedge clk) begin
    if (rst_q) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // Register the slots and forwarded weights
  always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_slot <= {index[5][2:0], index[4][2:0], index[3][2:0], index[2][2:0], index[1][2:0], index[0][2:0]};
      s1_forward <= forward_hit;
      s1_forward_weight <= forward_weight;
    end
  end

  // Select each slot in S1
  for (genvar t = 0; t < 6; t++) begin : gen_slot
    assign read_weight[t] = s1_forward[t] ? s1_forward_weight[t] : row_data[t][s1_slot[t]*6 +: 6];
  end

  always_ff @(posedge clk) begin
    if (s1_valid)
      s2_weight <= read_weight;
  end

  // Sum in S2
  weight_sum u_sum (
    .weight (s2_weight),
    .sum    (sum)
  );

  always_ff @(posedge clk) begin
    if (s2_valid)
      s3_sum <= sum;
  end

  // Compare with the thresholds in S3
  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_sum <= s3_sum;
      s4_bypass <= cfg_enables[0] & cfg_enables[1] & (signed'(s3_sum) >= signed'(cfg_bypass_threshold));
      s4_dead <= cfg_enables[0] & cfg_enables[2] & (signed'(s3_sum) >= signed'(cfg_dead_threshold));
      s4_distant <= cfg_enables[0] & (signed'(s3_sum) >= signed'(cfg_distant_threshold));
    end
  end

  assign s4_insert_age = {1'b1, s4_distant};

  // Sampler
  sampler u_sampler (
    .clk             (clk_sampler),
    .rst_q           (rst_q),
    .scan_en         (scan_en),
    .sweep_active    (sweep_active),
    .sweep_row       (sweep_count[5:0]),
    .s0_valid        (s0_valid),
    .s0_demand       (s0_demand),
    .s0_addr         (s0_addr[43:6]),
    .s0_index        (index),
    .s3_sum          (s3_sum),
    .training_enable (cfg_enables[3]),
    .sample_select   (cfg_sample_select),
    .train_threshold (cfg_train_threshold),
    .sample_skip     (sample_skip),
    .busy            (sampler_pending),
    .train_request   (training_request),
    .train_up        (training_up),
    .train_index     (training_request_index)
  );

  // Trainer
  trainer u_trainer (
    .clk           (clk_sampler),
    .rst_q         (rst_q),
    .request       (training_request),
    .request_up    (training_up),
    .request_index (training_request_index),
    .row_data      (row_data),
    .read_pending  (training_read),
    .write_pending (training_write),
    .index         (training_index),
    .weight        (training_weight)
  );

  // Keep the unit clocks running while work is in flight
  // The weight tables are on the predictor clock, so it also runs for the
  // trainer's read and write.
  assign pred_busy = s1_valid | s2_valid | s3_valid | training_read | training_write;
  assign sampler_busy = sampler_pending | training_write;

  // Check that reads and writes keep to their slots
  always_ff @(posedge clk)
    if (!rst_q)
      assert (!(s0_valid && (s1_valid || training_read)));
endmodule
