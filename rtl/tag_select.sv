// Forwarding, compare, way choice and set update

module tag_select
  import llc_tag_pkg::*;
#(
  parameter int WAYS = 12
) (
  input  logic                   clk,
  input  logic                   clk_tag,
  input  logic                   rst_q,
  input  logic                   clear,

  // S0 operation
  input  logic                   s0_valid,
  input  op_t                    s0_op,
  output logic                   s0_read,
  output logic                   config_block,
  output logic                   busy,
  output logic                   late_busy,

  // S1 capture and S2 way results
  output logic                   s1_capture,
  input  entry_t [WAYS-1:0]      way_entry,
  input  logic   [WAYS-1:0]      way_corrected,
  input  logic   [WAYS-1:0]      way_poisoned,

  // entries of the two older operations
  input  entry_t [WAYS-1:0]      near_entry,
  input  entry_t [WAYS-1:0]      far_entry,

  // data-bank command loaded at E4
  output logic                   bank_e4_valid,
  output bank_t                  bank_e4,

  // S4 registers
  output logic                   s4_valid,
  output op_t                    s4_op,
  output entry_t [WAYS-1:0]      s4_entry,
  output logic   [WAYS-1:0]      s4_write,
  output logic   [WAYS-1:0]      s4_hit_onehot,
  output logic                   s4_hit,
  output logic   [WAYS-1:0]      s4_corrected,
  output logic   [WAYS-1:0]      s4_poisoned,
  output logic   [WAY_W-1:0]     s4_hit_way,
  output logic   [STATE_W-1:0]   s4_hit_state,
  output logic                   s4_demand_hit,
  output logic                   s4_dead_write,
  output logic                   s4_install,
  output logic   [WAYS-1:0]      s4_install_onehot,
  output logic   [WAY_W-1:0]     s4_install_way,
  output logic                   s4_victim_valid,
  output victim_t                s4_victim,
  output logic                   s4_error_report
);

  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  op_t  s1_op;
  op_t  s2_op;
  op_t  s3_op;
  logic s1_near;
  logic s1_far;
  logic s2_near;
  logic s2_far;
  logic s0_near;
  logic s0_far;
  logic s2_tag_valid;
  logic s3_tag_valid;
  logic s4_tag_valid;

  // Find the operations that read the tags
  assign s0_read      = s0_valid & (s0_op.is_fill | s0_op.is_lookup);
  assign s1_capture   = s1_valid & (s1_op.is_fill | s1_op.is_lookup);
  assign s2_tag_valid = s2_valid & (s2_op.is_fill | s2_op.is_lookup);
  assign s3_tag_valid = s3_valid & (s3_op.is_fill | s3_op.is_lookup);
  assign s4_tag_valid = s4_valid & (s4_op.is_fill | s4_op.is_lookup);

  // Block acceptance for four cycles after a CONFIG
  assign config_block = (s0_valid & s0_op.is_config) | (s2_valid & s2_op.is_config);

  // Advance the stage valids
  always_ff @(posedge clk) begin
    if (rst_q) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  assign busy      = s1_valid | s2_valid | s3_valid | s4_valid;
  assign late_busy = s3_valid | s4_valid;

  // Compare the set with the two older operations in S0. By S2 the one now in S2 has
  // its entries in the S4 registers and the one now in S4 has them in the write registers.
  assign s0_near = s0_read & s2_tag_valid & (s0_op.set == s2_op.set);
  assign s0_far  = s0_read & s4_tag_valid & (s0_op.set == s4_op.set);

  always_ff @(posedge clk_tag) begin
    if (s0_valid) begin
      s1_op   <= s0_op;
      s1_near <= s0_near;
      s1_far  <= s0_far;
    end
  end

  always_ff @(posedge clk_tag) begin
    if (s1_valid) begin
      s2_op   <= s1_op;
      s2_near <= s1_near;
      s2_far  <= s1_far;
    end
  end

  // Forward in S2, the newer operation first, then compare tags
  entry_t [WAYS-1:0] s2_entry;
  logic   [WAYS-1:0] s2_corrected;
  logic   [WAYS-1:0] s2_poisoned;
  logic   [WAYS-1:0] s2_match;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (s2_near) begin
        s2_entry[w] = near_entry[w];
      end else if (s2_far) begin
        s2_entry[w] = far_entry[w];
      end else begin
        s2_entry[w] = way_entry[w];
      end
      s2_corrected[w] = way_corrected[w] & ~s2_near & ~s2_far;
      s2_poisoned[w]  = way_poisoned[w] & ~s2_near & ~s2_far;
      s2_match[w]     = (s2_entry[w].tag == s2_op.tag) & (s2_entry[w].state != ST_INVALID) & ~s2_poisoned[w];
    end
  end

  entry_t [WAYS-1:0] s3_entry;
  logic   [WAYS-1:0] s3_corrected;
  logic   [WAYS-1:0] s3_poisoned;
  logic   [WAYS-1:0] s3_match;

  always_ff @(posedge clk_tag) begin
    if (s2_valid) begin
      s3_op <= s2_op;
    end
  end

  always_ff @(posedge clk_tag) begin
    if (s2_tag_valid) begin
      s3_entry     <= s2_entry;
      s3_corrected <= s2_corrected;
      s3_poisoned  <= s2_poisoned;
      s3_match     <= s2_match;
    end
  end

  // Pick the lowest set bit
  function automatic logic [WAYS-1:0] lowest(logic [WAYS-1:0] bits);
    logic [WAYS-1:0] onehot;
    for (int w = 0; w < WAYS; w++) begin
      onehot[w] = bits[w] & ~|(bits & ((WAYS'(1) << w) - WAYS'(1)));
    end
    return onehot;
  endfunction

  // Encode a one-hot way
  function automatic logic [WAY_W-1:0] way_index(logic [WAYS-1:0] onehot);
    logic [WAY_W-1:0] index;
    index = '0;
    for (int w = 0; w < WAYS; w++) begin
      index = index | ({WAY_W{onehot[w]}} & WAY_W'(w));
    end
    return index;
  endfunction

  // Select fields of a one-hot way
  function automatic logic [STATE_W+AGE_W-1:0] way_status(logic [WAYS-1:0] onehot, entry_t [WAYS-1:0] entries);
    logic [STATE_W+AGE_W-1:0] selected;
    selected = '0;
    for (int w = 0; w < WAYS; w++) begin
      selected = selected | ({(STATE_W + AGE_W){onehot[w]}} & {entries[w].state, entries[w].age});
    end
    return selected;
  endfunction

  function automatic logic [STATE_W-1:0] way_state(logic [WAYS-1:0] onehot, entry_t [WAYS-1:0] entries);
    logic [STATE_W-1:0] selected;
    selected = '0;
    for (int w = 0; w < WAYS; w++) begin
      selected = selected | ({STATE_W{onehot[w]}} & entries[w].state);
    end
    return selected;
  endfunction

  function automatic logic [TAG_W-1:0] way_tag(logic [WAYS-1:0] onehot, entry_t [WAYS-1:0] entries);
    logic [TAG_W-1:0] selected;
    selected = '0;
    for (int w = 0; w < WAYS; w++) begin
      selected = selected | ({TAG_W{onehot[w]}} & entries[w].tag);
    end
    return selected;
  endfunction

  // Find the hit way
  logic [WAYS-1:0]    hit_onehot;
  logic               hit;
  logic [STATE_W-1:0] hit_state;
  logic [AGE_W-1:0]   hit_age;
  logic               demand;
  logic               demand_hit;

  assign hit_onehot = lowest(s3_match);
  assign hit        = |s3_match;
  assign {hit_state, hit_age} = way_status(hit_onehot, s3_entry);
  assign demand     = s3_op.is_lookup & ((s3_op.opcode == OP_READ) | (s3_op.opcode == OP_READ_UNIQUE));
  assign demand_hit = demand & hit;

  // Choose the victim, an invalid way first, else the oldest after ageing.
  // Ageing adds one step to every usable way, so the oldest way is the lowest way
  // of the largest age. The lowest way of each age is found alongside that age.
  logic [WAYS-1:0]        usable;
  logic [WAYS-1:0]        free;
  logic [WAYS-1:0]        dirty;
  logic [WAYS-1:0]        free_onehot;
  logic [3:0][WAYS-1:0]   aged;
  logic [3:0][WAYS-1:0]   aged_onehot;
  logic [3:0]             aged_dirty;
  logic [3:0]             age_pick;
  logic [WAYS-1:0]        oldest_onehot;
  logic [WAYS-1:0]        install_onehot;
  logic [AGE_W-1:0]       age_step;
  logic                   victim_dirty;
  logic                   fill_legal;
  logic                   fill_apply;
  logic                   present;
  logic                   install;
  logic                   evict;
  logic                   ageing;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      usable[w] = ~s3_poisoned[w];
      free[w]   = ~s3_poisoned[w] & (s3_entry[w].state == ST_INVALID);
      dirty[w]  = s3_entry[w].state[DIRTY_BIT];
      for (int a = 0; a < 4; a++) begin
        aged[a][w] = usable[w] & (s3_entry[w].age == AGE_W'(a));
      end
    end
  end

  // Pick the largest age present and the lowest way of each age
  assign age_pick[3] = |aged[3];
  assign age_pick[2] = ~|aged[3] & |aged[2];
  assign age_pick[1] = ~|aged[3] & ~|aged[2] & |aged[1];
  assign age_pick[0] = ~|aged[3] & ~|aged[2] & ~|aged[1];

  always_comb begin
    oldest_onehot = '0;
    victim_dirty  = 1'b0;
    for (int a = 0; a < 4; a++) begin
      aged_onehot[a] = lowest(aged[a]);
      aged_dirty[a]  = |(aged_onehot[a] & dirty);
      oldest_onehot  = oldest_onehot | (aged_onehot[a] & {WAYS{age_pick[a]}});
      victim_dirty   = victim_dirty | (aged_dirty[a] & age_pick[a]);
    end
  end

  assign age_step    = {~age_pick[3] & ~age_pick[2], ~age_pick[3] & ~age_pick[1]};
  assign free_onehot = lowest(free);

  assign fill_legal = (s3_op.fill_state == ST_SHARED_CLEAN) | (s3_op.fill_state == ST_EXCLUSIVE_CLEAN)
                    | (s3_op.fill_state == ST_SHARED_DIRTY) | (s3_op.fill_state == ST_EXCLUSIVE_DIRTY);
  assign fill_apply = s3_op.is_fill & ~s3_op.fill_bypass & fill_legal;
  assign present    = fill_apply & hit;
  assign install    = fill_apply & ~hit & |usable;
  assign evict      = install & ~|free;
  assign ageing     = evict & ~age_pick[3];

  assign install_onehot = (|free) ? free_onehot : oldest_onehot;

  // Form the next entry of every way.
  // During reset and the sweep every way is treated as poisoned, so the write registers
  // hold the zero codeword that the sweep writes. The installed entry is put in at S4,
  // so the S4 registers keep the old tag and state of the victim way for its record.
  entry_t [WAYS-1:0] next_entry;
  logic   [WAYS-1:0] next_write;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      entry_t old;
      entry_t updated;
      old     = s3_entry[w];
      updated = old;
      if (s3_poisoned[w] | clear) begin
        updated = '0;
      end else if (s3_op.is_lookup & hit_onehot[w]) begin
        case (s3_op.opcode[1:0])
          OP_READ[1:0]: begin
            updated.state = {old.state[DIRTY_BIT], 2'b01};
            updated.age   = '0;
          end
          OP_READ_UNIQUE[1:0]: begin
            updated.state = {old.state[DIRTY_BIT], 2'b10};
            updated.age   = '0;
          end
          OP_WRITEBACK[1:0]: begin
            updated.state = ST_SHARED_DIRTY;
          end
          default: begin
            updated.state = ST_INVALID;
            updated.age   = '0;
          end
        endcase
      end else if (present & hit_onehot[w]) begin
        updated.state = s3_op.fill_state | {old.state[DIRTY_BIT], 2'b00};
      end else if (ageing & usable[w]) begin
        updated.age = old.age + age_step;
      end
      next_entry[w] = updated;
      next_write[w] = s3_poisoned[w] | s3_corrected[w] | (install & install_onehot[w])
                    | (updated.state != old.state) | (updated.age != old.age);
    end
  end

  // Write a dead hit way unless it already holds the new state at age 3
  logic [STATE_W-1:0] demand_state;

  assign demand_state = {hit_state[DIRTY_BIT], (s3_op.opcode == OP_READ) ? 2'b01 : 2'b10};

  // Build the early data-bank command
  logic             invalidate_dirty;
  logic [WAY_W-1:0] command_way;

  assign invalidate_dirty = s3_op.is_lookup & (s3_op.opcode == OP_INVALIDATE) & hit
                          & hit_state[DIRTY_BIT];
  assign command_way      = s3_op.is_fill ? way_index(oldest_onehot) : way_index(hit_onehot);

  always_comb begin
    bank_e4.txn = s3_op.txn;
    bank_e4.set = s3_op.set;
    bank_e4.way = command_way;
    bank_e4.op  = BANK_READ_VICTIM;
    bank_e4_valid = 1'b0;
    if (s3_valid & s3_op.is_lookup & hit) begin
      bank_e4_valid = demand | (s3_op.opcode == OP_WRITEBACK) | invalidate_dirty;
      if (demand) begin
        bank_e4.op = BANK_READ;
      end else if (s3_op.opcode == OP_WRITEBACK) begin
        bank_e4.op = BANK_WRITE_BACK;
      end
    end
    if (s3_valid & evict & victim_dirty) begin
      bank_e4_valid = 1'b1;
    end
  end

  // Register S4
  always_ff @(posedge clk_tag) begin
    if (s3_tag_valid | clear) begin
      s4_entry <= next_entry;
      s4_write <= next_write;
    end
  end

  always_ff @(posedge clk_tag) begin
    if (s3_valid | clear) begin
      s4_op             <= s3_op;
      s4_hit_onehot     <= hit_onehot;
      s4_hit            <= hit;
      s4_corrected      <= s3_corrected;
      s4_poisoned       <= s3_poisoned;
      s4_hit_way        <= way_index(hit_onehot);
      s4_hit_state      <= hit_state;
      s4_demand_hit     <= demand_hit & ~clear;
      s4_dead_write     <= (demand_state != hit_state) | (hit_age != 2'd3);
      s4_install        <= install;
      s4_install_onehot <= install_onehot & {WAYS{install & ~clear}};
      s4_install_way    <= way_index(install_onehot);
      s4_victim_valid   <= invalidate_dirty | evict;
      s4_error_report   <= s3_op.is_fill & |s3_poisoned;
    end
  end

  // Build the victim record in S4 from the old entry of the victim way
  always_comb begin
    s4_victim = '0;
    s4_victim.txn = s4_op.txn;
    if (s4_op.is_fill) begin
      s4_victim.cause = CAUSE_EVICTION;
      s4_victim.way   = s4_install_way;
      s4_victim.state = way_state(s4_install_onehot, s4_entry);
      s4_victim.line  = {way_tag(s4_install_onehot, s4_entry), s4_op.set};
    end else begin
      s4_victim.cause = CAUSE_INVALIDATION;
      s4_victim.way   = s4_hit_way;
      s4_victim.state = s4_hit_state;
      s4_victim.line  = {s4_op.tag, s4_op.set};
    end
  end

endmodule
