// LLC tag reference model

`timescale 1ns/1ps

package llc_tag_model_pkg;

  localparam int WAYS = 14;
  localparam int SETS = 2048;
  localparam int ROWS = 64;
  localparam int ENTRIES = 8;
  localparam longint NEVER = -1000;

  localparam bit [3:0] OP_READ = 4'd0;
  localparam bit [3:0] OP_READ_UNIQUE = 4'd1;
  localparam bit [3:0] OP_WRITEBACK = 4'd2;
  localparam bit [3:0] OP_INVALIDATE = 4'd3;
  localparam bit [3:0] OP_CONFIG = 4'd4;

  localparam bit [1:0] CMD_READ = 2'd0;
  localparam bit [1:0] CMD_WRITE_BACK = 2'd1;
  localparam bit [1:0] CMD_READ_VICTIM = 2'd2;
  localparam bit [1:0] CMD_WRITE_FILL = 2'd3;

  localparam bit [1:0] CAUSE_EVICT = 2'd0;
  localparam bit [1:0] CAUSE_INVALIDATE = 2'd1;
  localparam bit [1:0] CAUSE_ERROR = 2'd2;

  localparam bit [2:0] ST_INVALID = 3'b000;
  localparam bit [2:0] ST_SHARED_CLEAN = 3'b001;
  localparam bit [2:0] ST_EXCLUSIVE_CLEAN = 3'b010;
  localparam bit [2:0] ST_SHARED_DIRTY = 3'b101;
  localparam bit [2:0] ST_EXCLUSIVE_DIRTY = 3'b110;

  typedef bit [5:0][9:0] index_set_t;

  // Outputs of one accepted operation, with their offsets from the accepting edge
  typedef struct {
    bit         has_response;
    bit [63:0]  response;
    bit         is_config;
    bit         is_request;
    bit [37:0]  line;
    bit         demand_miss;
    bit         hit;
    int         way;
    int         sum;
    bit         sampled;
    bit         skipped;
    bit         trained;
    bit         installed;
    bit [13:0]  poisoned;
    int         corrected;
    bit         from_macro;
    int         victims;
    bit [55:0]  victim0;
    bit [55:0]  victim1;
    int         victim0_delay;
    int         victim1_delay;
    int         commands;
    bit [23:0]  command0;
    bit [23:0]  command1;
    int         command0_delay;
    int         command1_delay;
  } result_t;

  typedef struct {
    longint     accepted;
    int         delta;
    index_set_t index;
  } training_t;

  function automatic bit valid_state(bit [2:0] s);
    return s == ST_SHARED_CLEAN || s == ST_EXCLUSIVE_CLEAN || s == ST_SHARED_DIRTY || s == ST_EXCLUSIVE_DIRTY;
  endfunction

  function automatic int sext9(bit [8:0] v);
    return v[8] ? int'(v) - 512 : int'(v);
  endfunction

  function automatic int popcount39(bit [38:0] v);
    int n = 0;
    for (int i = 0; i < 39; i++) n += int'(v[i]);
    return n;
  endfunction

  function automatic index_set_t feature_index(bit [15:0] pc, bit [43:0] a);
    index_set_t idx;
    idx[0] = pc[9:0] ^ {4'b0, pc[15:10]};
    idx[1] = pc[15:6] ^ a[15:6];
    idx[2] = a[25:16] ^ a[35:26] ^ {2'b0, a[43:36]};
    idx[3] = {pc[3:0], a[5:0]} ^ pc[15:6];
    idx[4] = {a[5:0], pc[3:0]} ^ pc[13:4];
    idx[5] = a[16:7] ^ {pc[4:0], pc[15:11]};
    return idx;
  endfunction

  function automatic bit [14:0] partial_tag(bit [43:0] a);
    return a[31:17] ^ {3'b0, a[43:32]};
  endfunction

  function automatic bit [23:0] bank_command(bit [1:0] op, int way, bit [10:0] set, bit [6:0] id);
    bit [23:0] c;
    c[1:0] = op;
    c[5:2] = 4'(way);
    c[16:6] = set;
    c[23:17] = id;
    return c;
  endfunction

  function automatic bit [55:0] victim_record(bit [37:0] line, bit [2:0] state, int way, bit [1:0] cause, bit [6:0] id);
    bit [55:0] v = '0;
    v[37:0] = line;
    v[40:38] = state;
    v[44:41] = 4'(way);
    v[46:45] = cause;
    v[53:47] = id;
    return v;
  endfunction

  class llc_tag_model;

    // tag store, as the operations see it in acceptance order
    bit [26:0]  tag     [SETS][WAYS];
    bit [2:0]   state   [SETS][WAYS];
    bit [1:0]   age     [SETS][WAYS];
    bit [1:0]   fault   [SETS][WAYS];
    longint     set_last [SETS];

    // predictor
    int         weight  [6][1024];
    bit         s_valid [ROWS][ENTRIES];
    bit [14:0]  s_ptag  [ROWS][ENTRIES];
    int         s_sum   [ROWS][ENTRIES];
    int         s_rank  [ROWS][ENTRIES];
    index_set_t s_index [ROWS][ENTRIES];
    longint     s_last  [ROWS];
    training_t  pending [$];

    // configuration registers
    bit [8:0]   bypass_threshold;
    bit [8:0]   distant_threshold;
    bit [8:0]   dead_threshold;
    bit [7:0]   train_threshold;
    bit [3:0]   enables;
    bit [4:0]   sample_select;
    bit [31:0]  inject_low;
    bit [12:0]  inject_high;
    bit [15:0]  sample_skips;
    bit [15:0]  corrected_count;
    bit [15:0]  uncorrectable_count;

    // activity totals for the run summary
    int         injections;
    int         macro_faults;
    int         unspecified_faults;

    function new();
      reset();
    endfunction

    // Clear every store as the sweep does
    function void reset();
      for (int s = 0; s < SETS; s++) begin
        set_last[s] = NEVER;
        for (int w = 0; w < WAYS; w++) begin
          tag[s][w] = '0;
          state[s][w] = ST_INVALID;
          age[s][w] = '0;
          fault[s][w] = '0;
        end
      end
      for (int t = 0; t < 6; t++) begin
        for (int i = 0; i < 1024; i++) weight[t][i] = 0;
      end
      for (int r = 0; r < ROWS; r++) begin
        s_last[r] = NEVER;
        for (int e = 0; e < ENTRIES; e++) begin
          s_valid[r][e] = 0;
          s_ptag[r][e] = '0;
          s_sum[r][e] = 0;
          s_rank[r][e] = 0;
          s_index[r][e] = '0;
        end
      end
      pending.delete();
      bypass_threshold = 9'd120;
      distant_threshold = 9'd32;
      dead_threshold = 9'd96;
      train_threshold = 8'd40;
      enables = 4'b1111;
      sample_select = '0;
      inject_low = '0;
      inject_high = '0;
      sample_skips = '0;
      corrected_count = '0;
      uncorrectable_count = '0;
    endfunction

    function bit [31:0] read_register(bit [3:0] number);
      case (number)
        4'd0: return {23'd0, bypass_threshold};
        4'd1: return {23'd0, distant_threshold};
        4'd2: return {23'd0, dead_threshold};
        4'd3: return {24'd0, train_threshold};
        4'd4: return {28'd0, enables};
        4'd5: return {27'd0, sample_select};
        4'd6: return inject_low;
        4'd7: return {19'd0, inject_high};
        4'd8: return {16'd0, sample_skips};
        4'd9: return {uncorrectable_count, corrected_count};
        default: return 32'd0;
      endcase
    endfunction

    function void write_register(bit [3:0] number, bit [31:0] value);
      case (number)
        4'd0: bypass_threshold = value[8:0];
        4'd1: distant_threshold = value[8:0];
        4'd2: dead_threshold = value[8:0];
        4'd3: train_threshold = value[7:0];
        4'd4: enables = value[3:0];
        4'd5: sample_select = value[4:0];
        4'd6: inject_low = value;
        4'd7: inject_high = value[12:0] & 13'h1f7f;
        // a write clears a counter, whatever the data
        4'd8: sample_skips = '0;
        4'd9: begin
          corrected_count = '0;
          uncorrectable_count = '0;
        end
        default: ;
      endcase
    endfunction

    // Apply trainings that are visible to a read at this acceptance time
    function void apply_training(longint visible_up_to);
      while (pending.size() > 0 && pending[0].accepted <= visible_up_to) begin
        training_t t = pending.pop_front();
        for (int k = 0; k < 6; k++) begin
          int v = weight[k][t.index[k]] + t.delta;
          if (v > 31) v = 31;
          if (v < -32) v = -32;
          weight[k][t.index[k]] = v;
        end
      end
    endfunction

    function int predict(index_set_t idx);
      int sum = 0;
      for (int k = 0; k < 6; k++) sum += weight[k][idx[k]];
      return sum;
    endfunction

    function int find_way(bit [10:0] set, bit [26:0] line_tag);
      for (int w = 0; w < WAYS; w++) begin
        if (state[set][w] != ST_INVALID && tag[set][w] == line_tag) return w;
      end
      return -1;
    endfunction

    function int weight_of(int table_number, bit [9:0] index);
      return weight[table_number][index];
    endfunction

    // Whether an operation accepted at u takes its set from an older one in flight
    function bit forwarded(bit [10:0] set, longint u);
      return u - set_last[set] == 2 || u - set_last[set] == 4;
    endfunction

    // Read every way of a set as an operation accepted at u sees it
    function void read_set(bit [10:0] set, longint u, ref bit [WAYS-1:0] poisoned,
                           ref bit [WAYS-1:0] corrected, ref bit [WAYS-1:0] write_mask, ref bit from_macro);
      poisoned = '0;
      corrected = '0;
      write_mask = '0;

      // planted errors sit in the macros only, so a forwarded set carries none
      from_macro = !forwarded(set, u);
      set_last[set] = u;
      for (int w = 0; w < WAYS; w++) begin
        bit [1:0] f = from_macro ? fault[set][w] : 2'd0;
        if (f != 2'd0) macro_faults++;
        if (f == 2'd3) unspecified_faults++;
        // a corrected way is written back, also under a dead hit that leaves it unchanged
        if (f == 2'd1) begin
          corrected[w] = 1;
          write_mask[w] = 1;
          if (corrected_count != 16'hffff) corrected_count++;
        end
        if (f >= 2'd2) begin
          poisoned[w] = 1;
          write_mask[w] = 1;
          tag[set][w] = '0;
          state[set][w] = ST_INVALID;
          age[set][w] = '0;
          if (uncorrectable_count != 16'hffff) uncorrectable_count++;
        end
      end
    endfunction

    // Land the writes of one operation, applying an armed injection
    function void commit(bit [10:0] set, bit [WAYS-1:0] write_mask);
      for (int w = 0; w < WAYS; w++) begin
        if (write_mask[w]) begin
          fault[set][w] = 2'd0;
          if (inject_high[12] && int'(inject_high[11:8]) == w) begin
            int bits = popcount39({inject_high[6:0], inject_low});
            fault[set][w] = bits == 0 ? 2'd0 : bits == 1 ? 2'd1 : bits == 2 ? 2'd2 : 2'd3;
            inject_high[12] = 1'b0;
            injections++;
          end
        end
      end
    endfunction

    // One sampler access; returns 1 when skipped
    function bit sampler_access(bit [10:0] set, longint u, bit [14:0] ptag, int sum, index_set_t idx,
                                ref bit trained);
      int row = int'(set[10:5]);
      int slot = -1;
      int old_rank;
      trained = 0;
      if (u - s_last[row] <= 4) begin
        if (sample_skips != 16'hffff) sample_skips++;
        return 1;
      end
      s_last[row] = u;

      // look up the partial tag
      for (int e = 0; e < ENTRIES; e++) begin
        if (slot < 0 && s_valid[row][e] && s_ptag[row][e] == ptag) slot = e;
      end
      if (slot >= 0) begin
        if (s_sum[row][slot] > -int'(train_threshold)) begin
          pending.push_back('{accepted: u, delta: -1, index: s_index[row][slot]});
          trained = 1;
        end
        old_rank = s_rank[row][slot];
      end else begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (slot < 0 && !s_valid[row][e]) slot = e;
        end
        if (slot < 0) begin
          int largest = -1;
          for (int e = 0; e < ENTRIES; e++) begin
            if (s_rank[row][e] > largest) begin
              largest = s_rank[row][e];
              slot = e;
            end
          end
          if (s_sum[row][slot] < int'(train_threshold)) begin
            pending.push_back('{accepted: u, delta: 1, index: s_index[row][slot]});
            trained = 1;
          end
          old_rank = s_rank[row][slot];
        end else begin
          old_rank = 7;
        end
      end

      // update the entry and the ranks
      for (int e = 0; e < ENTRIES; e++) begin
        if (e != slot && s_rank[row][e] < old_rank && s_rank[row][e] < 7) s_rank[row][e]++;
      end
      s_valid[row][slot] = 1;
      s_ptag[row][slot] = ptag;
      s_sum[row][slot] = sum;
      s_index[row][slot] = idx;
      s_rank[row][slot] = 0;
      return 0;
    endfunction

    // A request flit accepted at edge u
    function result_t request(bit [79:0] flit, longint u);
      result_t r;
      bit [3:0] op = flit[63:60];
      bit [6:0] id = flit[70:64];
      bit [43:0] a = flit[43:0];
      bit [15:0] pc = flit[59:44];
      bit [10:0] set = a[16:6];
      bit [26:0] line_tag = a[43:17];
      bit [WAYS-1:0] poisoned;
      bit [WAYS-1:0] corrected;
      bit [WAYS-1:0] write_mask;
      index_set_t idx;
      int sum;
      bit bypass;
      bit [1:0] insert_age;
      bit dead;
      int hit_way = -1;
      bit [2:0] old_state = '0;
      r = '{default: 0};
      r.has_response = 1;
      r.line = a[43:6];

      // configuration access
      if (op == OP_CONFIG) begin
        bit [31:0] old_value = read_register(a[35:32]);
        if (a[36]) write_register(a[35:32], a[31:0]);
        r.is_config = 1;
        r.response = {old_value, 21'd0, op, id};
        return r;
      end

      // reserved opcode
      if (op > OP_CONFIG) begin
        r.response = '0;
        r.response[6:0] = id;
        r.response[10:7] = op;
        r.response[59] = 1'b1;
        return r;
      end
      r.is_request = 1;

      // prediction
      apply_training(u - 6);
      idx = feature_index(pc, a);
      sum = predict(idx);
      bypass = enables[0] && enables[1] && sum >= sext9(bypass_threshold);
      insert_age = (enables[0] && sum >= sext9(distant_threshold)) ? 2'd3 : 2'd2;
      dead = enables[0] && enables[2] && sum >= sext9(dead_threshold);
      r.sum = sum;

      // lookup
      read_set(set, u, poisoned, corrected, write_mask, r.from_macro);
      for (int w = 0; w < WAYS; w++) begin
        if (hit_way < 0 && !poisoned[w] && state[set][w] != ST_INVALID && tag[set][w] == line_tag) hit_way = w;
      end
      r.hit = hit_way >= 0;
      r.way = hit_way;
      r.poisoned = 14'(poisoned);
      r.corrected = $countones(corrected);

      if (hit_way >= 0) begin
        bit [2:0] new_state;
        bit [1:0] new_age;
        old_state = state[set][hit_way];
        new_state = old_state;
        new_age = age[set][hit_way];
        case (op)
          OP_READ: begin
            new_state = {old_state[2], 2'b01};
            new_age = dead ? 2'd3 : 2'd0;
            r.commands = 1;
            r.command0 = bank_command(CMD_READ, hit_way, set, id);
            r.command0_delay = 5;
          end
          OP_READ_UNIQUE: begin
            new_state = {old_state[2], 2'b10};
            // a line taken for ownership is never marked dead
            new_age = 2'd0;
            r.commands = 1;
            r.command0 = bank_command(CMD_READ, hit_way, set, id);
            r.command0_delay = 5;
          end
          OP_WRITEBACK: begin
            new_state = ST_SHARED_DIRTY;
            r.commands = 1;
            r.command0 = bank_command(CMD_WRITE_BACK, hit_way, set, id);
            r.command0_delay = 5;
          end
          default: begin
            new_state = ST_INVALID;
            new_age = 2'd0;
            if (old_state[2]) begin
              r.commands = 1;
              r.command0 = bank_command(CMD_READ_VICTIM, hit_way, set, id);
              r.command0_delay = 5;
              r.victims = 1;
              r.victim0 = victim_record(a[43:6], old_state, hit_way, CAUSE_INVALIDATE, id);
              r.victim0_delay = 5;
            end
          end
        endcase
        if (new_state != state[set][hit_way] || new_age != age[set][hit_way]) write_mask[hit_way] = 1;
        state[set][hit_way] = new_state;
        age[set][hit_way] = new_age;
      end else if (op == OP_READ || op == OP_READ_UNIQUE) begin
        r.demand_miss = 1;
      end
      commit(set, write_mask);

      // sampler
      if ((op == OP_READ || op == OP_READ_UNIQUE) && enables[3] && set[4:0] == sample_select) begin
        bit trained;
        r.sampled = 1;
        r.skipped = sampler_access(set, u, partial_tag(a), sum, idx, trained);
        r.trained = trained;
      end

      // response
      r.response = '0;
      r.response[6:0] = id;
      r.response[10:7] = op;
      r.response[11] = r.hit;
      r.response[15:12] = r.hit ? 4'(hit_way) : 4'd0;
      r.response[18:16] = old_state;
      r.response[19] = bypass;
      r.response[21:20] = insert_age;
      r.response[22] = dead;
      r.response[31:23] = 9'(sum);
      r.response[32] = corrected != '0;
      r.response[33] = poisoned != '0;
      r.response[47:34] = 14'(poisoned);
      r.response[58:48] = set;
      return r;
    endfunction

    // A fill accepted at edge u
    function result_t fill(bit [63:0] data, longint u);
      result_t r;
      bit [37:0] line = data[37:0];
      bit [2:0] fill_state = data[40:38];
      bit [6:0] id = data[47:41];
      bit bypass = data[48];
      bit [1:0] insert_age = data[50:49];
      bit [10:0] set = line[10:0];
      bit [26:0] line_tag = line[37:11];
      bit [WAYS-1:0] poisoned;
      bit [WAYS-1:0] corrected;
      bit [WAYS-1:0] write_mask;
      int chosen = -1;
      r = '{default: 0};
      r.line = line;

      read_set(set, u, poisoned, corrected, write_mask, r.from_macro);
      r.poisoned = 14'(poisoned);
      r.corrected = $countones(corrected);

      if (!bypass && valid_state(fill_state)) begin
        int present = -1;
        for (int w = 0; w < WAYS; w++) begin
          if (present < 0 && !poisoned[w] && state[set][w] != ST_INVALID && tag[set][w] == line_tag) present = w;
        end
        if (present >= 0) begin
          // merge into the present line
          bit [2:0] merged = fill_state | (state[set][present] & 3'b100);
          if (merged != state[set][present]) write_mask[present] = 1;
          state[set][present] = merged;
        end else begin
          for (int w = 0; w < WAYS; w++) begin
            if (chosen < 0 && !poisoned[w] && state[set][w] == ST_INVALID) chosen = w;
          end
          if (chosen < 0 && poisoned != {WAYS{1'b1}}) begin
            // age and pick a victim
            int largest = 0;
            for (int w = 0; w < WAYS; w++) begin
              if (!poisoned[w] && int'(age[set][w]) > largest) largest = int'(age[set][w]);
            end
            if (largest < 3) begin
              for (int w = 0; w < WAYS; w++) begin
                if (!poisoned[w]) begin
                  age[set][w] = 2'(int'(age[set][w]) + 3 - largest);
                  write_mask[w] = 1;
                end
              end
            end
            for (int w = 0; w < WAYS; w++) begin
              if (chosen < 0 && !poisoned[w] && age[set][w] == 2'd3) chosen = w;
            end
            r.victims = 1;
            r.victim0 = victim_record({tag[set][chosen], set}, state[set][chosen], chosen, CAUSE_EVICT, id);
            r.victim0_delay = 5;
            if (state[set][chosen][2]) begin
              r.commands = 1;
              r.command0 = bank_command(CMD_READ_VICTIM, chosen, set, id);
              r.command0_delay = 5;
            end
          end
          if (chosen >= 0) begin
            tag[set][chosen] = line_tag;
            state[set][chosen] = fill_state;
            age[set][chosen] = insert_age;
            write_mask[chosen] = 1;
            r.installed = 1;
            r.way = chosen;
            if (r.commands == 0) begin
              r.command0 = bank_command(CMD_WRITE_FILL, chosen, set, id);
              r.command0_delay = 6;
            end else begin
              r.command1 = bank_command(CMD_WRITE_FILL, chosen, set, id);
              r.command1_delay = 6;
            end
            r.commands++;
          end
        end
      end
      commit(set, write_mask);

      // error report, after the own victim record when there is one
      if (poisoned != '0) begin
        bit [55:0] report = '0;
        report[10:0] = set;
        report[24:11] = 14'(poisoned);
        report[46:45] = CAUSE_ERROR;
        report[53:47] = id;
        if (r.victims == 0) begin
          r.victim0 = report;
          r.victim0_delay = 6;
        end else begin
          r.victim1 = report;
          r.victim1_delay = 6;
        end
        r.victims++;
      end
      return r;
    endfunction

  endclass

endpackage
