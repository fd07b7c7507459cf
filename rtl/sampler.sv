// Sampler
module sampler (
  input  logic            clk,
  input  logic            rst_q,
  input  logic            scan_en,
  input  logic            sweep_active,
  input  logic [5:0]      sweep_row,
  input  logic            s0_valid,
  input  logic            s0_demand,
  input  logic [43:6]     s0_addr,
  input  logic [5:0][9:0] s0_index,
  input  logic [8:0]      s3_sum,
  input  logic            training_enable,
  input  logic [4:0]      sample_select,
  input  logic [7:0]      train_threshold,
  output logic            sample_skip,
  output logic            busy,
  output logic            train_request,
  output logic            train_up,
  output logic [5:0][9:0] train_index
);
  typedef struct packed {
    logic        valid;
    logic [14:0] tag;
    logic [8:0]  sum;
    logic [2:0]  rank;
  } meta_t;

  logic [5:1] active;
  logic [2:0][255:0] bank_read;
  logic [2:0][255:0] bank_write_data;
  logic [255:0] index_write_data;
  logic [2:0] bank_enable;
  logic bank_write;
  logic [5:0] bank_row;

  logic [5:0] s0_row;
  logic [14:0] s0_tag;
  logic sampled;
  logic conflict;
  logic access;

  logic [5:0] s1_row;
  logic [14:0] s1_tag;
  logic [5:0][9:0] s1_index;
  meta_t [7:0] read_meta;
  logic [7:0] match;

  meta_t [7:0] s2_meta;
  logic [7:0][5:0][9:0] s2_indices;
  logic [7:0] s2_match;
  logic [5:0] s2_row;
  logic [14:0] s2_tag;
  logic [5:0][9:0] s2_index;
  logic [7:0] valid;
  logic [2:0][7:0] rank_bit;
  logic [7:0] hit_entry;
  logic [7:0] free;
  logic [7:0] free_entry;
  logic [7:0] oldest_candidate2;
  logic [7:0] oldest_candidate1;
  logic [7:0] oldest_candidate0;
  logic [7:0] oldest_entry;
  logic hit;
  logic any_free;
  logic [7:0] target;

  logic s3_hit;
  logic s3_replace_valid;
  logic [7:0] s3_target;
  logic [2:0] target_rank;
  logic [8:0] target_sum;
  logic [5:0][9:0] target_index;
  logic [2:0] old_rank;
  logic [9:0] last_sum;
  logic [9:0] threshold;
  logic train;
  logic upper;
  meta_t [7:0] new_meta;
  logic [3:0][5:0][9:0] new_indices;

  meta_t [7:0] s4_meta;
  logic [3:0][5:0][9:0] s4_indices;
  logic s4_upper;
  logic [5:0] s4_row;
  logic s4_train;
  logic [5:0][9:0] s4_target_index;

  logic [31:0] unused_meta_bits;
  logic [15:0] unused_index_bits;

  // Decide the access in S0
  assign s0_row = s0_addr[16:11];
  assign s0_tag = s0_addr[31:17] ^ {3'd0, s0_addr[43:32]};
  assign sampled = s0_valid & s0_demand & training_enable & (s0_addr[10:6] == sample_select);
  assign conflict = (active[2] & (s2_row == s0_row)) | (active[4] & (s4_row == s0_row));
  assign access = sampled & ~conflict;

  // Track accesses in flight, one flag for each stage
  // A skipped access always meets an access in S3 or S5, so busy covers the
  // clock edge that clears sample_skip.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      active <= '0;
      sample_skip <= 1'b0;
    end else begin
      active <= {active[4:1], access};
      sample_skip <= sampled & conflict;
    end
  end

  assign busy = |active;

  // Capture the request in S1
  always_ff @(posedge clk) begin
    if (access) begin
      s1_row <= s0_row;
      s1_tag <= s0_tag;
      s1_index <= s0_index;
    end
  end

  // Address the banks: sweep, write in S5, read in S0
  // Reads and writes fall on alternate edges, since operations are accepted
  // on read slots only.
  assign bank_row = sweep_active ? sweep_row : active[5] ? s4_row : s0_row;
  assign bank_write = sweep_active | active[5];
  assign bank_enable[0] = sweep_active | access | (active[5] & ~s4_upper);
  assign bank_enable[1] = sweep_active | access | (active[5] & s4_upper);
  assign bank_enable[2] = sweep_active | access | active[5];

  // Write zeros during the sweep
  // Both index banks share one write bus, and only the bank of the entry is enabled.
  assign index_write_data = sweep_active ? '0 : {16'd0, s4_indices};
  assign bank_write_data[0] = index_write_data;
  assign bank_write_data[1] = index_write_data;
  assign bank_write_data[2] = sweep_active ? '0 : {32'd0, s4_meta};

  for (genvar b = 0; b < 3; b++) begin : gen_bank
    sampler_sram u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (bank_enable[b]),
      .write      (bank_write),
      .row        (bank_row),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read[b])
    );
  end

  assign unused_meta_bits = bank_read[2][255:224];
  assign unused_index_bits = bank_read[0][255:240] ^ bank_read[1][255:240];

  // Match the partial tags in S1
  assign read_meta = bank_read[2][223:0];

  for (genvar e = 0; e < 8; e++) begin : gen_match
    assign match[e] = read_meta[e].valid & (read_meta[e].tag == s1_tag);
  end

  // Capture the row
  always_ff @(posedge clk) begin
    if (active[1]) begin
      s2_meta <= read_meta;
      s2_indices <= {bank_read[1][239:0], bank_read[0][239:0]};
      s2_match <= match;
      s2_row <= s1_row;
      s2_tag <= s1_tag;
      s2_index <= s1_index;
    end
  end

  // Choose the hit entry, else the first free entry, else the oldest
  // The oldest is the lowest-numbered entry of the largest rank, found one
  // rank bit at a time from the top.
  for (genvar e = 0; e < 8; e++) begin : gen_fields
    assign valid[e] = s2_meta[e].valid;
    assign rank_bit[0][e] = s2_meta[e].rank[0];
    assign rank_bit[1][e] = s2_meta[e].rank[1];
    assign rank_bit[2][e] = s2_meta[e].rank[2];
  end

  assign hit = |s2_match;
  assign hit_entry = s2_match & (~s2_match + 8'd1);
  assign free = ~valid;
  assign any_free = |free;
  assign free_entry = free & (~free + 8'd1);
  assign oldest_candidate2 = rank_bit[2] | {8{~|rank_bit[2]}};
  assign oldest_candidate1 = oldest_candidate2 & (rank_bit[1] | {8{~|(oldest_candidate2 & rank_bit[1])}});
  assign oldest_candidate0 = oldest_candidate1 & (rank_bit[0] | {8{~|(oldest_candidate1 & rank_bit[0])}});
  assign oldest_entry = oldest_candidate0 & (~oldest_candidate0 + 8'd1);
  assign target = hit ? hit_entry : any_free ? free_entry : oldest_entry;

  // Register the choice only
  always_ff @(posedge clk) begin
    if (active[2]) begin
      s3_hit <= hit;
      s3_replace_valid <= ~any_free;
      s3_target <= target;
    end
  end

  // Select the fields of the chosen entry in S3
  // The row registers hold until E4, since accesses are at least two cycles apart.
  always_comb begin
    target_rank = '0;
    target_sum = '0;
    target_index = '0;
    for (int e = 0; e < 8; e++) begin
      target_rank = target_rank | (s2_meta[e].rank & {3{s3_target[e]}});
      target_sum = target_sum | (s2_meta[e].sum & {9{s3_target[e]}});
      target_index = target_index | (s2_indices[e] & {60{s3_target[e]}});
    end
  end

  assign old_rank = (s3_hit | s3_replace_valid) ? target_rank : 3'd7;

  // Decide the training in S3
  assign last_sum = {target_sum[8], target_sum};
  assign threshold = {2'd0, train_threshold};
  assign train = s3_hit ? (signed'(last_sum) > -signed'(threshold))
                        : (s3_replace_valid & (signed'(last_sum) < signed'(threshold)));

  // Build the new row: the chosen entry takes the request, younger entries age
  for (genvar e = 0; e < 8; e++) begin : gen_entry
    always_comb begin
      new_meta[e] = s2_meta[e];
      new_meta[e].rank = s2_meta[e].rank + {2'd0, s2_meta[e].rank < old_rank};
      if (s3_target[e]) begin
        new_meta[e].valid = 1'b1;
        new_meta[e].tag = s2_tag;
        new_meta[e].sum = s3_sum;
        new_meta[e].rank = 3'd0;
      end
    end
  end

  // Keep only the index bank of the chosen entry
  assign upper = |s3_target[7:4];

  for (genvar j = 0; j < 4; j++) begin : gen_slot
    assign new_indices[j] = (upper ? s3_target[4+j] : s3_target[j]) ? s2_index
                          : upper ? s2_indices[4+j] : s2_indices[j];
  end

  always_ff @(posedge clk) begin
    if (active[3]) begin
      s4_meta <= new_meta;
      s4_indices <= new_indices;
      s4_upper <= upper;
      s4_row <= s2_row;
      s4_train <= train;
      s4_target_index <= target_index;
    end
  end

  // Hand the training to the trainer in S4
  assign train_request = active[4] & s4_train;
  assign train_up = ~s3_hit;
  assign train_index = s4_target_index;

  // Check that reads and writes keep to their slots
  always_ff @(posedge clk)
    if (!rst_q)
      assert (!(access && active[5]));
endmodule
