// LLC tag block testbench

`timescale 1ns/1ps

module llc_tag_tb;
  import llc_tag_model_pkg::*;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [79:0] req_flit = '0;
  logic        rsp_valid;
  logic        rsp_ready = 1'b0;
  logic [63:0] rsp_data;
  logic        fill_valid = 1'b0;
  logic        fill_ready;
  logic [63:0] fill_data = '0;
  logic        victim_valid;
  logic        victim_ready = 1'b0;
  logic [55:0] victim_data;
  logic        bank_cmd_valid;
  logic [23:0] bank_cmd;

  llc_tag dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_flit       (req_flit),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .victim_valid   (victim_valid),
    .victim_ready   (victim_ready),
    .victim_data    (victim_data),
    .bank_cmd_valid (bank_cmd_valid),
    .bank_cmd       (bank_cmd)
  );

  typedef struct {
    bit [63:0] data;
    bit [79:0] flit;
    longint    accepted;
    longint    earliest;
    longint    depends;
    int        step;
  } expected_response_t;

  typedef struct {
    bit [55:0] data;
    longint    accepted;
    longint    made;
    longint    seq;
    bit        second;
    int        step;
  } expected_victim_t;

  typedef struct {
    bit        is_fill;
    bit [79:0] flit;
    int        gap;
    int        id;
    int        number;
  } step_t;

  typedef struct {
    bit [63:0] data;
    longint    due;
  } pending_fill_t;

  typedef struct {
    int        write;
    int        read;
    int        reread;
    int        way;
    int        position;
  } plant_t;

  // run settings
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 1.0;
  string  selftest = "";
  longint edge_limit = 60000;

  // time and failures
  longint edge_count = 0;
  longint current_edge = 0;
  int     failures = 0;
  bit     finished = 1'b0;

  llc_tag_model model;

  // expected outputs
  expected_response_t rsp_expected [$];
  expected_victim_t   victim_expected [$];
  bit [23:0]          command_expected [longint];
  longint             command_accepted [longint];
  longint             victim_taken_edge [longint];
  longint             victim_seq_next = 0;
  longint             last_response_taken = NEVER;
  longint             last_victim_taken = NEVER;
  longint             last_victim_seq = -1;

  // transaction ID and ordering checks on the stimulus
  bit        check_inflight [128];
  bit        check_miss [128];
  bit [37:0] check_miss_line [128];
  int        check_line_count [128];
  int        outstanding_line [bit [37:0]];
  int        line_requests [bit [37:0]];

  // stimulus allocation
  localparam int LONE_FILL_ID = 112;
  bit        id_busy [128];
  bit [79:0] id_flit [128];
  bit        locked_line [bit [37:0]];
  int        fill_state_override [bit [37:0]];

  // driver state
  step_t          seq [$];
  pending_fill_t  fills [$];
  bit [63:0]      held_fills [$];
  bit             req_presented = 1'b0;
  bit             req_from_seq = 1'b0;
  int             req_step = -1;
  bit             fill_presented = 1'b0;
  bit             fill_from_seq = 1'b0;
  int             fill_step = -1;
  int             step_number = 0;
  llc_tag_model_pkg::result_t step_result [int];
  longint         step_edge [int];
  longint         step_response_edge [int];
  longint         step_victim_edge [int];

  // traffic settings
  bit     random_traffic = 1'b0;
  bit     auto_fill = 1'b1;
  int     fill_delay_min = 0;
  int     fill_delay_max = 3;
  int     fill_spacing = 0;
  bit     fills_with_steps = 1'b0;
  int     rsp_ready_percent = 100;
  int     victim_ready_percent = 100;
  bit     rsp_ready_low = 1'b0;
  bit     victim_ready_low = 1'b0;
  int     mix_read = 45;
  int     mix_read_unique = 15;
  int     mix_writeback = 15;
  int     mix_invalidate = 10;
  int     mix_config = 0;
  int     mix_reserved = 0;
  int     present_percent = 60;
  int     config_registers [$];
  int     hot_sets [$];
  bit [26:0] hot_tags [$];
  bit [15:0] pcs [$];
  bit [5:0]  offsets [$];
  bit        wide_sets = 1'b0;

  // reset control
  bit     reset_request = 1'b0;
  int     reset_on_ready = 0;
  int     reset_length = 1;
  int     reset_left = 0;
  bit     rst_prev = 1'b1;
  longint reset_r0 = NEVER;
  longint reset_h0 = NEVER;
  bit     in_reset_window = 1'b1;
  bit     sweep_waiting = 1'b0;
  bit     outputs_trusted = 1'b0;
  int     resets_done = 0;
  int     reset_step = -1;
  int     reset_delay = 0;
  longint first_offer_edge = NEVER;
  bit     first_access_pending = 1'b0;
  int     discarded = 0;

  // handshake history
  bit     prev_req_valid = 1'b0;
  bit     prev_fill_valid = 1'b0;
  longint last_accept = NEVER;
  longint last_fill_accept = NEVER;
  longint last_config = NEVER;
  int     req_wait = 0;
  int     fill_wait = 0;

  // queue places behind the readies
  int     queue_places = llc_tag_pkg::QUEUE_DEPTH;
  longint place_returns [$];
  int     held_responses = 0;
  int     held_victims = 0;
  bit     turn_known = 1'b0;
  bit     turn_fill = 1'b0;
  bit     turn_from_one = 1'b0;
  int     n_turn_from_one = 0;
  bit     slot_parity = 1'b0;
  int     n_no_room = 0;
  int     max_responses_held = 0;
  int     max_victims_held = 0;
  int     n_offers = 0;

  // statistics
  int     n_requests = 0;
  int     n_fills = 0;
  int     n_responses = 0;
  int     n_victims = 0;
  int     n_commands = 0;
  int     n_hits = 0;
  int     n_misses = 0;
  int     n_configs = 0;
  int     n_skips = 0;
  int     n_trained = 0;
  int     n_corrected = 0;
  int     n_poisoned = 0;
  int     n_held = 0;
  int     n_both_waiting = 0;
  int     n_dead = 0;
  int     n_bypass = 0;
  int     max_hit_command_latency = 0;
  int     max_response_latency = 0;
  int     uncontended_responses = 0;

  // throughput window
  bit     measuring = 1'b0;
  longint measure_first = NEVER;
  longint measure_last = NEVER;
  int     measure_count = 0;
  int     measure_fills = 0;
  real    busy_start_ns = 0.0;
  real    busy_end_ns = 0.0;
  int     bubbles = 0;
  int     bubbles_waiting = 0;
  longint req_waiting_since = 0;
  longint fill_waiting_since = 0;

  // pseudo-random numbers, independent of the simulator's own generator
  bit [63:0] rng_state = 64'h9e3779b97f4a7c15;

  function automatic bit [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int rand_below(int n);
    if (n <= 1) return 0;
    return int'(rand32() % 32'(n));
  endfunction

  function automatic bit chance(int percent);
    return rand_below(100) < percent;
  endfunction

  function automatic real edge_ns(longint e);
    return (real'(e) - 0.5) * period_ns;
  endfunction

  // Report one failure
  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("BENCH FAIL test=%s cycle=%0d: %s", test_name, current_edge, message);
    if (failures == 40) $display("further failures are counted only");
  endfunction

  function automatic string describe_response(bit [63:0] r);
    if (r[10:7] == OP_CONFIG) return $sformatf("id=%0d op=%0d value=%h low=%h", r[6:0], r[10:7], r[63:32], r[31:11]);
    return $sformatf("id=%0d op=%0d hit=%0d way=%0d state=%0d byp=%0d age=%0d dead=%0d sum=%0d corr=%0d unc=%0d poison=%h set=%h bad=%0d top=%h",
                     r[6:0], r[10:7], r[11], r[15:12], r[18:16], r[19], r[21:20], r[22], $signed(r[31:23]),
                     r[32], r[33], r[47:34], r[58:48], r[59], r[63:60]);
  endfunction

  function automatic string describe_victim(bit [55:0] v);
    return $sformatf("line=%h state=%0d way=%0d cause=%0d id=%0d top=%0d", v[37:0], v[40:38], v[44:41], v[46:45],
                     v[53:47], v[55:54]);
  endfunction

  function automatic string describe_command(bit [23:0] c);
    return $sformatf("op=%0d way=%0d set=%h id=%0d", c[1:0], c[5:2], c[16:6], c[23:17]);
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus tasks

  function automatic bit [43:0] make_address(int set, bit [26:0] line_tag, bit [5:0] offset);
    return {line_tag, 11'(set), offset};
  endfunction

  function automatic bit [79:0] make_flit(bit [3:0] op, bit [43:0] address, bit [15:0] pc);
    bit [79:0] f;
    f[43:0] = address;
    f[59:44] = pc;
    f[63:60] = op;
    f[70:64] = '0;
    f[76:71] = 6'(rand32());
    f[79:77] = 3'(rand32());
    return f;
  endfunction

  function automatic bit [79:0] config_flit(int number, bit [31:0] value, bit write);
    bit [43:0] a = '0;
    a[31:0] = value;
    a[35:32] = 4'(number);
    a[36] = write;
    a[43:37] = 7'(rand32());
    return make_flit(OP_CONFIG, a, 16'(rand32()));
  endfunction

  function automatic int push_step(bit is_fill, bit [79:0] flit, int gap, int id);
    step_t s;
    s.is_fill = is_fill;
    s.flit = flit;
    s.gap = gap;
    s.id = id;
    s.number = step_number;
    step_number++;
    seq.push_back(s);
    return s.number;
  endfunction

  function automatic int push_request(bit [3:0] op, bit [43:0] address, bit [15:0] pc, int gap = 2);
    return push_step(1'b0, make_flit(op, address, pc), gap, -1);
  endfunction

  function automatic int push_config(int number, bit [31:0] value, bit write = 1'b1, int gap = 2);
    return push_step(1'b0, config_flit(number, value, write), gap, -1);
  endfunction

  function automatic int push_fill(bit [63:0] data, int gap = 2);
    return push_step(1'b1, {16'd0, data}, gap, -1);
  endfunction

  function automatic int allocate_id();
    int start = rand_below(128);
    for (int k = 0; k < 128; k++) begin
      int id = (start + k) % 128;
      if (!id_busy[id]) return id;
    end
    return -1;
  endfunction

  function automatic bit [2:0] pick_fill_state(bit [37:0] line);
    int roll;
    if (fill_state_override.exists(line)) return 3'(fill_state_override[line]);
    roll = rand_below(100);
    if (roll < 45) return ST_SHARED_CLEAN;
    if (roll < 72) return ST_EXCLUSIVE_CLEAN;
    if (roll < 82) return ST_SHARED_DIRTY;
    if (roll < 95) return ST_EXCLUSIVE_DIRTY;
    case (rand_below(4))
      0: return 3'b000;
      1: return 3'b011;
      2: return 3'b100;
      default: return 3'b111;
    endcase
  endfunction

  function automatic bit [63:0] make_fill(bit [37:0] line, bit [2:0] state, int id, bit bypass, bit [1:0] insert_age);
    bit [63:0] d;
    d[37:0] = line;
    d[40:38] = state;
    d[47:41] = 7'(id);
    d[48] = bypass;
    d[50:49] = insert_age;
    d[63:51] = 13'(rand32());
    return d;
  endfunction

  // Take a held fill of one line out of the held list
  function automatic bit [63:0] take_held_fill(bit [37:0] line);
    for (int k = 0; k < held_fills.size(); k++) begin
      if (held_fills[k][37:0] == line) begin
        bit [63:0] d = held_fills[k];
        held_fills.delete(k);
        return d;
      end
    end
    fail($sformatf("bench: no held fill for line %h", line));
    return '0;
  endfunction

  // Pick a random request for the traffic generator
  function automatic bit generate_request(output bit [79:0] flit);
    int roll = rand_below(100);
    bit [3:0] op;
    flit = '0;
    if (roll < mix_config && config_registers.size() > 0) begin
      int number = config_registers[rand_below(config_registers.size())];
      bit [31:0] value;
      case (number)
        0, 1, 2: value = 32'(9'(rand_below(36) - 12));
        3: value = 32'(rand_below(64));
        4: value = 32'(rand_below(16) | (chance(70) ? 1 : 0));
        5: value = chance(60) ? 32'd0 : 32'(rand_below(32));
        6: value = (32'd1 << rand_below(32)) | (chance(50) ? 32'd1 << rand_below(32) : 32'd0);
        7: value = 32'h1000 | 32'(rand_below(WAYS) << 8);
        default: value = rand32();
      endcase
      flit = config_flit(number, value, chance(80));
      return 1;
    end
    roll = rand_below(100);
    if (roll < mix_reserved) begin
      bit [43:0] address = 44'({rand32(), rand32()});
      if (chance(50)) address[16:6] = 11'(hot_sets[rand_below(hot_sets.size())]);
      flit = make_flit(4'(5 + rand_below(11)), address, 16'(rand32()));
      return 1;
    end
    roll = rand_below(mix_read + mix_read_unique + mix_writeback + mix_invalidate);
    if (roll < mix_read) op = OP_READ;
    else if (roll < mix_read + mix_read_unique) op = OP_READ_UNIQUE;
    else if (roll < mix_read + mix_read_unique + mix_writeback) op = OP_WRITEBACK;
    else op = OP_INVALIDATE;
    for (int attempt = 0; attempt < 12; attempt++) begin
      int set = (wide_sets && chance(10)) ? rand_below(2048) : hot_sets[rand_below(hot_sets.size())];
      bit [26:0] line_tag = hot_tags[rand_below(hot_tags.size())];
      bit [43:0] address;
      if (chance(present_percent)) begin
        int start = rand_below(WAYS);
        for (int k = 0; k < WAYS; k++) begin
          int w = (start + k) % WAYS;
          if (model.state[set][w] != ST_INVALID) begin
            line_tag = model.tag[set][w];
            break;
          end
        end
      end
      address = make_address(set, line_tag, offsets[rand_below(offsets.size())]);
      if (locked_line.exists(address[43:6])) continue;
      flit = make_flit(op, address, pcs[rand_below(pcs.size())]);
      return 1;
    end
    return 0;
  endfunction

  // Hand a miss to miss handling
  function automatic void schedule_fill(int id, bit [37:0] line, bit [63:0] response);
    bit [63:0] d = make_fill(line, pick_fill_state(line), id, response[19], response[21:20]);
    if (auto_fill) begin
      pending_fill_t p;
      p.data = d;
      p.due = current_edge + longint'(fill_delay_min + rand_below(fill_delay_max - fill_delay_min + 1));
      fills.push_back(p);
    end else begin
      held_fills.push_back(d);
    end
  endfunction

  // Forget everything in flight, as the block does at reset
  function automatic void clear_stimulus();
    for (int id = 0; id < 128; id++) begin
      id_busy[id] = 0;
      check_inflight[id] = 0;
      check_miss[id] = 0;
    end
    outstanding_line.delete();
    line_requests.delete();
    locked_line.delete();
    fills.delete();
    held_fills.delete();
    seq.delete();
    req_presented = 0;
    req_from_seq = 0;
    fill_presented = 0;
    fill_from_seq = 0;
  endfunction

  // Send every held fill
  function automatic void release_held();
    foreach (held_fills[k]) fills.push_back('{data: held_fills[k], due: current_edge});
    held_fills.delete();
  endfunction

  // Start a miss whose fill is held back
  function automatic int hold_miss(bit [37:0] line, bit [2:0] state, bit [15:0] pc);
    fill_state_override[line] = state;
    return push_request(OP_READ, {line, 6'd0}, pc);
  endfunction

  // ---------------------------------------------------------------------------
  // Input drive, half a cycle ahead of the edge that samples it

  task automatic drive_inputs();
    longint next_edge = edge_count + 1;

    // reset release
    if (!rst_n) begin
      reset_left--;
      if (reset_left <= 0) rst_n = 1'b1;
    end

    // request port
    if (!req_presented) begin
      bit [79:0] flit;
      bit have = 0;
      int id = -1;
      if (seq.size() > 0) begin
        if (!seq[0].is_fill && !fill_from_seq && next_edge - last_accept >= longint'(seq[0].gap)) begin
          id = seq[0].id >= 0 ? seq[0].id : allocate_id();
          if (id >= 0) begin
            flit = seq[0].flit;
            req_step = seq[0].number;
            seq.pop_front();
            req_from_seq = 1;
            have = 1;
          end
        end
      end else if (random_traffic) begin
        id = allocate_id();
        if (id >= 0 && generate_request(flit)) begin
          have = 1;
          req_step = -1;
          req_from_seq = 0;
        end
      end
      if (have) begin
        flit[70:64] = 7'(id);
        id_busy[id] = 1;
        id_flit[id] = flit;
        req_flit = flit;
        req_presented = 1;
      end
    end
    req_valid = req_presented;

    // fill port
    if (!fill_presented) begin
      if (seq.size() > 0) begin
        if (seq[0].is_fill && !req_from_seq && next_edge - last_accept >= longint'(seq[0].gap)) begin
          fill_data = seq[0].flit[63:0];
          fill_step = seq[0].number;
          seq.pop_front();
          fill_from_seq = 1;
          fill_presented = 1;
        end
      end
      if (!fill_presented && fills.size() > 0 && (seq.size() == 0 || random_traffic || fills_with_steps) &&
          fills[0].due <= next_edge &&
          next_edge - last_fill_accept >= longint'(fill_spacing)) begin
        fill_data = fills[0].data;
        fills.pop_front();
        fill_step = -1;
        fill_from_seq = 0;
        fill_presented = 1;
      end
    end
    fill_valid = fill_presented;

    // receivers
    rsp_ready = !rsp_ready_low && chance(rsp_ready_percent);
    victim_ready = !victim_ready_low && chance(victim_ready_percent);

    // reset, optionally in a cycle whose edge will take a transfer
    if (reset_request) begin
      bit go = reset_on_ready == 0 || (reset_on_ready == 1 && req_ready && req_valid && fill_valid) ||
               (reset_on_ready == 2 && fill_ready && fill_valid && req_valid);
      if (go) begin
        rst_n = 1'b0;
        reset_left = reset_length;
        reset_request = 0;
      end
    end

    // reset a set number of edges after a directed step is accepted, or at its accepting edge
    if (reset_step >= 0) begin
      bit go = reset_delay == 0 ? req_from_seq && req_step == reset_step && req_valid && req_ready :
               step_edge.exists(reset_step) && step_edge[reset_step] + longint'(reset_delay) == next_edge;
      if (go) begin
        rst_n = 1'b0;
        reset_left = reset_length;
        reset_step = -1;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Checks at each edge

  function automatic void push_outputs(llc_tag_model_pkg::result_t r, longint e, bit [79:0] flit, int step);
    longint depends = -1;

    // hold behind queued victims of the same line
    if (r.is_request) begin
      foreach (victim_expected[k]) begin
        if (victim_expected[k].data[46:45] != CAUSE_ERROR && victim_expected[k].data[37:0] == r.line)
          depends = victim_expected[k].seq;
      end
    end

    // return unused victim places at E5, a fill's second place at E6
    if (r.has_response) begin
      if (r.victims == 0) place_returns.push_back(e + 5);
    end else begin
      if (r.victims == 0 || r.victim0[46:45] == CAUSE_ERROR) place_returns.push_back(e + 5);
      if (r.poisoned == 0) place_returns.push_back(e + 6);
    end

    for (int k = 0; k < r.victims; k++) begin
      expected_victim_t v;
      v.data = k == 0 ? r.victim0 : r.victim1;
      v.accepted = e;
      v.made = e + longint'(k == 0 ? r.victim0_delay : r.victim1_delay) - longint'(selftest == "latency");
      v.second = k == 1;
      v.step = step;
      v.seq = victim_seq_next;
      victim_seq_next++;
      if (r.is_request && v.data[37:0] == r.line) depends = v.seq;
      victim_expected.push_back(v);
    end

    for (int k = 0; k < r.commands; k++) begin
      longint at = e + longint'(k == 0 ? r.command0_delay : r.command1_delay);
      if (command_expected.exists(at)) fail($sformatf("bench: two commands expected at edge %0d", at));
      command_expected[at] = k == 0 ? r.command0 : r.command1;
      command_accepted[at] = e;
    end

    if (r.has_response) begin
      expected_response_t x;
      x.data = r.response;
      x.flit = flit;
      x.accepted = e;
      x.earliest = e + (selftest == "latency" ? 5 : 6);
      x.depends = depends;
      x.step = step;
      if (depends >= 0) n_held++;
      rsp_expected.push_back(x);
    end
  endfunction

  function automatic void accept_request(longint e);
    bit [79:0] flit = req_flit;
    int id = int'(flit[70:64]);
    bit [3:0] op = flit[63:60];
    llc_tag_model_pkg::result_t r;

    // stimulus rules of the mesh stop
    if (check_inflight[id]) fail($sformatf("stimulus: transaction ID %0d accepted while in flight", id));
    check_inflight[id] = 1;
    check_miss[id] = 0;
    if (op <= OP_INVALIDATE) begin
      bit [37:0] line = flit[43:6];
      if (outstanding_line.exists(line))
        fail($sformatf("stimulus: request for line %h accepted while its miss is outstanding", line));
      if (line_requests.exists(line)) line_requests[line]++;
      else line_requests[line] = 1;
      check_line_count[id] = line_requests[line];
    end

    r = model.request(flit, e);
    if (selftest == "model" && n_requests == 20) r.response[11] ^= 1'b1;
    push_outputs(r, e, flit, req_from_seq ? req_step : -1);
    if (req_from_seq) begin
      step_result[req_step] = r;
      step_edge[req_step] = e;
    end

    if (r.demand_miss) locked_line[r.line] = 1;
    if (op == OP_CONFIG) begin
      last_config = e;
      n_configs++;
    end
    if (r.is_request) begin
      if (r.hit) n_hits++;
      else n_misses++;
      if (r.response[22]) n_dead++;
      if (r.response[19]) n_bypass++;
    end
    if (r.skipped) n_skips++;
    if (r.trained) n_trained++;
    n_corrected += r.corrected;
    n_poisoned += $countones(r.poisoned);
    n_requests++;
    req_presented = 0;
    req_from_seq = 0;
  endfunction

  function automatic void accept_fill(longint e);
    bit [63:0] data = fill_data;
    int id = int'(data[47:41]);
    llc_tag_model_pkg::result_t r;

    // a fill completes an outstanding miss, or stands alone with an unused ID
    if (check_inflight[id] && !check_miss[id])
      fail($sformatf("stimulus: fill with ID %0d of a request still in flight", id));
    if (check_miss[id]) begin
      outstanding_line.delete(check_miss_line[id]);
      check_miss[id] = 0;
      check_inflight[id] = 0;
    end

    r = model.fill(data, e);
    push_outputs(r, e, {16'd0, data}, fill_from_seq ? fill_step : -1);
    if (fill_from_seq) begin
      step_result[fill_step] = r;
      step_edge[fill_step] = e;
    end
    locked_line.delete(data[37:0]);
    if (id_busy[id] && id_flit[id][43:6] == data[37:0]) id_busy[id] = 0;
    n_corrected += r.corrected;
    n_poisoned += $countones(r.poisoned);
    n_fills++;
    fill_presented = 0;
    fill_from_seq = 0;
    last_fill_accept = e;
  endfunction

  // Completion of a request at its response
  function automatic void response_taken(expected_response_t x);
    int id = int'(x.data[6:0]);
    bit [3:0] op = x.data[10:7];
    bit demand_miss = (op == OP_READ || op == OP_READ_UNIQUE) && !x.data[11];
    if (in_reset_window) return;
    if (demand_miss) begin
      bit [37:0] line = x.flit[43:6];
      if (outstanding_line.exists(line)) fail($sformatf("stimulus: two misses of line %h outstanding", line));

      // the miss was outstanding from its acceptance, so no other request for the line may have come since
      if (line_requests[line] != check_line_count[id])
        fail($sformatf("stimulus: request for line %h accepted while a READ of it (id %0d) was outstanding as a miss",
                       line, id));
      outstanding_line[line] = id;
      check_miss[id] = 1;
      check_miss_line[id] = line;
      schedule_fill(id, line, x.data);
    end else begin
      check_inflight[id] = 0;
      id_busy[id] = 0;
    end
  endfunction

  task automatic check_responses(longint e, bit relaxed);
    bit fire = rsp_valid && rsp_ready;
    if (fire) begin
      if (rsp_expected.size() == 0) begin
        fail($sformatf("unexpected response %s", describe_response(rsp_data)));
      end else begin
        expected_response_t x = rsp_expected.pop_front();
        bit uncontended = x.depends < 0 && last_response_taken <= x.accepted + 4;
        if (rsp_data !== x.data)
          fail($sformatf("response mismatch (accepted at %0d)\n  expected %s\n  observed %s", x.accepted,
                         describe_response(x.data), describe_response(rsp_data)));
        if (e < x.earliest)
          fail($sformatf("response id=%0d sampled %0d cycles after acceptance, spec loads it at E5 (first sample E6)",
                         x.data[6:0], e - x.accepted));
        if (x.depends >= 0 && !(victim_taken_edge.exists(x.depends) && victim_taken_edge[x.depends] < e))
          fail($sformatf("response id=%0d for line %h given before its queued victim record was taken", x.data[6:0],
                         x.flit[43:6]));
        if (uncontended && e == x.earliest) begin
          uncontended_responses++;
          if (int'(e - x.accepted) > max_response_latency) max_response_latency = int'(e - x.accepted);
        end
        last_response_taken = e;
        if (x.step >= 0) step_response_edge[x.step] = e;
        n_responses++;
        response_taken(x);
      end
    end else if (rsp_expected.size() > 0 && !relaxed && rsp_ready) begin
      // the head response waits only for E6, the one ahead of it and its victim records
      expected_response_t x = rsp_expected[0];
      longint due = x.earliest;
      if (last_response_taken + 1 > due) due = last_response_taken + 1;
      if (x.depends >= 0) begin
        if (!victim_taken_edge.exists(x.depends)) due = edge_limit;
        else if (victim_taken_edge[x.depends] + 1 > due) due = victim_taken_edge[x.depends] + 1;
      end
      if (e >= due)
        fail($sformatf("response id=%0d (accepted at %0d) not presented, owed since edge %0d", x.data[6:0], x.accepted,
                       due));
    end
  endtask

  task automatic check_victims(longint e, bit relaxed);
    bit fire = victim_valid && victim_ready;
    if (fire) begin
      if (victim_expected.size() == 0) begin
        fail($sformatf("unexpected victim record %s", describe_victim(victim_data)));
      end else begin
        expected_victim_t v = victim_expected.pop_front();
        if (victim_data !== v.data)
          fail($sformatf("victim mismatch (operation accepted at %0d)\n  expected %s\n  observed %s", v.accepted,
                         describe_victim(v.data), describe_victim(victim_data)));
        if (e < v.made + 1)
          fail($sformatf("victim record sampled %0d cycles after acceptance, spec loads it at E%0d", e - v.accepted,
                         v.made - v.accepted));
        victim_taken_edge[v.seq] = e;
        if (v.step >= 0) step_victim_edge[v.step] = e;
        last_victim_taken = e;
        last_victim_seq = v.seq;
        n_victims++;
      end
    end else if (victim_expected.size() > 0 && !relaxed && victim_ready) begin
      // the head record waits only for its load and the record ahead of it
      expected_victim_t v = victim_expected[0];
      longint due = v.made + 1;
      if (last_victim_taken + 1 > due) due = last_victim_taken + 1;
      if (e >= due)
        fail($sformatf("victim record of operation accepted at %0d not presented, owed since E%0d", v.accepted,
                       due - v.accepted));
    end
  endtask

  task automatic check_commands(longint e, bit relaxed);
    if (command_expected.exists(e)) begin
      bit [23:0] c = command_expected[e];
      longint accepted = command_accepted[e];
      if (!bank_cmd_valid) begin
        if (!relaxed)
          fail($sformatf("bank command %s missing at E%0d of operation accepted at %0d", describe_command(c),
                         e - accepted, accepted));
      end else begin
        if (bank_cmd !== c)
          fail($sformatf("bank command mismatch at E%0d of operation accepted at %0d\n  expected %s\n  observed %s",
                         e - accepted, accepted, describe_command(c), describe_command(bank_cmd)));
        if (c[1:0] == CMD_READ || c[1:0] == CMD_WRITE_BACK) begin
          if (int'(e - accepted) > max_hit_command_latency) max_hit_command_latency = int'(e - accepted);
        end
        n_commands++;
      end
      command_expected.delete(e);
      command_accepted.delete(e);
    end else if (bank_cmd_valid) begin
      fail($sformatf("unexpected bank command %s", describe_command(bank_cmd)));
    end
  endtask

  task automatic evaluate(longint e);
    bit req_fire = req_valid && req_ready;
    bit fill_fire = fill_valid && fill_ready;
    bit low = !rst_n;
    bit is_r0 = low && rst_prev;
    bit blocked;
    current_edge = e;

    // reset and sweep phases
    if (is_r0) begin
      reset_r0 = e;
      in_reset_window = 1;
    end
    if (!low && !rst_prev) begin
      reset_h0 = e;
      sweep_waiting = 1;
      $display("[%0d] reset released after %0d edges low, sweep starts", e, e - reset_r0);
    end
    if (!outputs_trusted && e > reset_r0 + 1) outputs_trusted = 1;
    blocked = e > reset_r0 && (low || sweep_waiting);

    if (outputs_trusted || e == reset_r0 || e == reset_r0 + 1) begin
      bit relaxed = e == reset_r0 + 1;
      if (outputs_trusted || resets_done > 0) begin
        check_responses(e, relaxed);
        check_victims(e, relaxed);
        check_commands(e, relaxed);
      end
    end

    // readies through reset and the clearing sweep
    if (blocked && (req_ready || fill_ready)) begin
      if (low) begin
        fail("ready offered while rst_n is low after R0");
      end else begin
        longint after = e - reset_h0;
        first_offer_edge = e;
        slot_parity = e[0] ^ (selftest == "parity");
        sweep_waiting = 0;
        in_reset_window = 0;
        $display("[%0d] first ready %0d cycles after the edge that ended reset (req_valid=%0d)", e, after - 1,
                 req_valid);
        if (after < 4096 || after > 4101)
          fail($sformatf("first ready sampled %0d edges after reset ended, spec: sweep of 4,096 cycles, ready at most 4,100 cycles after",
                         after));
        blocked = 0;
      end
    end

    // ready rules
    if (outputs_trusted && !blocked && !low) begin
      bit config_gap = e - last_config <= 4;
      bit read_slot = e[0] == slot_parity;
      bit req_room = held_responses < queue_places && held_victims < queue_places;
      bit fill_room = held_victims + 2 <= queue_places;
      bit chosen_known = 1'b1;
      bit chosen_fill = prev_fill_valid;
      string places = $sformatf("%0d response and %0d victim places held", held_responses, held_victims);

      // choose the port from the valids at the previous edge, by the turn bit when both waited
      if (prev_req_valid && prev_fill_valid) begin
        chosen_known = turn_known;
        chosen_fill = turn_fill;
        n_both_waiting++;
        if (turn_known && turn_from_one && (req_ready || fill_ready)) n_turn_from_one++;
      end

      if (req_ready && fill_ready) fail("req_ready and fill_ready high in one cycle");
      if ((req_ready || fill_ready) && !read_slot)
        fail($sformatf("ready offered in the cycle before a write slot (last accepted at %0d)", last_accept));
      if ((req_ready || fill_ready) && config_gap)
        fail($sformatf("ready sampled %0d cycles after a CONFIG was accepted", e - last_config));
      if ((req_fire || fill_fire) && config_gap) fail($sformatf("transfer accepted %0d cycles after a CONFIG", e - last_config));

      // hold both readies low when the chosen port lacks room
      if (req_ready && !req_room) fail($sformatf("req_ready offered with %s, queues hold %0d", places, queue_places));
      if (fill_ready && !fill_room)
        fail($sformatf("fill_ready offered with %s, a fill needs 2 of %0d", places, queue_places));
      if (chosen_known && chosen_fill && req_ready)
        fail($sformatf("req_ready offered although the fill port was chosen (valids req %0d fill %0d)", prev_req_valid,
                       prev_fill_valid));
      if (chosen_known && !chosen_fill && fill_ready)
        fail($sformatf("fill_ready offered although the request port was chosen (valids req %0d fill %0d)",
                       prev_req_valid, prev_fill_valid));

      // offer the chosen port its ready before every read slot while it has room
      if (read_slot && !config_gap) begin
        bit owed = chosen_known ? (chosen_fill ? fill_room : req_room) : req_room && fill_room;
        string port = "both waiting ports, turn unknown";
        if (chosen_known) port = chosen_fill ? "the chosen fill port" : "the chosen request port";
        if (owed && !req_ready && !fill_ready)
          fail($sformatf("no ready offered before a read slot to %s with %s", port, places));
        if (chosen_known && !(chosen_fill ? fill_room : req_room)) n_no_room++;
        if (req_ready || fill_ready) n_offers++;
      end

      // a waiting port is served while both receivers keep up
      if (req_valid && !req_fire && rsp_ready && victim_ready && e - last_config > 4) req_wait++;
      else req_wait = 0;
      if (fill_valid && !fill_fire && rsp_ready && victim_ready && e - last_config > 4) fill_wait++;
      else fill_wait = 0;
      if (req_wait == 24) fail("request port waited 24 cycles with both receivers ready");
      if (fill_wait == 24) fail("fill port waited 24 cycles with both receivers ready");
    end

    // transfers
    if (req_fire || fill_fire) begin
      if (low) begin
        discarded++;
        $display("[%0d] transfer at R0 on the %s port, discarded", e, req_fire ? "request" : "fill");
      end else begin
        if (first_access_pending) begin
          first_access_pending = 0;
          $display("[%0d] first access after the sweep accepted (%s)", e, req_fire ? "request" : "fill");
        end
        if (req_fire) accept_request(e);
        if (fill_fire) accept_fill(e);
        turn_known = 1;
        turn_fill = req_fire ^ (selftest == "turn");
        turn_from_one = !(prev_req_valid && prev_fill_valid);
        if (measuring && measure_first != NEVER && e - last_accept > 2) begin
          bit req_waited = req_waiting_since <= last_accept + 1;
          bit fill_waited = fill_waiting_since <= last_accept + 1;
          string waiting = "fill";
          if (req_waited) waiting = fill_waited ? "request and the fill" : "request";
          bubbles++;
          if (req_waited || fill_waited) bubbles_waiting++;
          if (bubbles_waiting <= 5 && (req_waited || fill_waited))
            $display("[%0d] gap of %0d cycles with the %s waiting, last fill accepted at %0d, victims owed %0d, responses owed %0d",
                     e, e - last_accept, waiting, last_fill_accept, victim_expected.size(), rsp_expected.size());
        end
        if (measuring) begin
          if (measure_first == NEVER) measure_first = e;
          measure_last = e;
          measure_count++;
          if (fill_fire) measure_fills++;
        end
        last_accept = e;
      end
    end

    // reset takes everything in flight
    if (is_r0) begin
      clear_stimulus();
      model.reset();
      turn_known = 0;
    end
    if (in_reset_window && e == reset_r0 + 1) begin
      rsp_expected.delete();
      victim_expected.delete();
      command_expected.delete();
      command_accepted.delete();
      place_returns.delete();
      last_response_taken = NEVER;
      last_victim_taken = NEVER;
      last_config = NEVER;
      last_accept = NEVER;
      last_fill_accept = NEVER;
    end

    // count the places held for the readies loaded at this edge
    held_responses = rsp_expected.size();
    held_victims = victim_expected.size();
    foreach (place_returns[k]) begin
      if (place_returns[k] > e || (selftest == "late_return" && place_returns[k] == e)) held_victims++;
    end
    while (place_returns.size() > 0 && place_returns[0] <= e) void'(place_returns.pop_front());
    if (held_responses > max_responses_held) max_responses_held = held_responses;
    if (held_victims > max_victims_held) max_victims_held = held_victims;

    if (!req_valid || req_fire) req_waiting_since = e + 1;
    if (!fill_valid || fill_fire) fill_waiting_since = e + 1;
    prev_req_valid = req_valid;
    prev_fill_valid = fill_valid;
    rst_prev = rst_n;
  endtask

  // ---------------------------------------------------------------------------
  // Test sequencing tasks

  task automatic wait_edges(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit quiet();
    return seq.size() == 0 && !req_presented && !fill_presented && fills.size() == 0 && rsp_expected.size() == 0 &&
           victim_expected.size() == 0 && command_expected.num() == 0;
  endfunction

  task automatic drain(int limit = 3000);
    int waited = 0;
    bit saved = random_traffic;
    random_traffic = 0;
    while (!quiet() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!quiet())
      fail($sformatf("outputs still owed after %0d cycles: %0d steps, %0d responses, %0d victim records, %0d commands, req %0d fill %0d",
                     limit, seq.size(), rsp_expected.size(), victim_expected.size(), command_expected.num(),
                     req_presented, fill_presented));
    random_traffic = saved;
  endtask

  task automatic wait_sweep();
    while (sweep_waiting || !rst_n || in_reset_window) @(posedge clk);
  endtask

  task automatic start_reset(int length, int on_ready);
    reset_length = length;
    reset_on_ready = on_ready;
    reset_request = 1;
    while (reset_request) @(posedge clk);
    resets_done++;
    $display("[%0d] reset %0d requested, %0d edges low", edge_count, resets_done, length);
  endtask

  // Reset a given number of edges after a directed step is accepted
  task automatic reset_after(int step, int delay, int length);
    int waited = 0;
    reset_length = length;
    reset_delay = delay;
    reset_step = step;
    while (reset_step >= 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (reset_step >= 0) begin
      fail($sformatf("bench: step %0d not accepted for a reset %0d edges later", step, delay));
      reset_step = -1;
      return;
    end
    resets_done++;
    $display("[%0d] reset %0d at E%0d of step %0d, %0d edges low", edge_count, resets_done, delay, step, length);
  endtask

  function automatic void progress(string phase);
    $display("[%0d] %s: requests %0d fills %0d responses %0d victims %0d commands %0d hits %0d misses %0d skips %0d trainings %0d",
             edge_count, phase, n_requests, n_fills, n_responses, n_victims, n_commands, n_hits, n_misses, n_skips,
             n_trained);
  endfunction

  // Print where a directed step was accepted
  function automatic void note_step(int step, string what);
    string source = "forwarded";
    if (!step_edge.exists(step)) return;
    if (step_result[step].from_macro) source = "read from the macros";
    $display("  step %0d %s: accepted at %0d, set %s", step, what, step_edge[step], source);
  endfunction

  // Check that a directed step reached the case it was written for
  function automatic void expect_step(int step, bit condition, string what);
    if (!step_result.exists(step)) fail($sformatf("bench: step %0d (%s) was never accepted", step, what));
    else if (!condition) fail($sformatf("bench: step %0d did not reach its case: %s", step, what));
  endfunction

  function automatic void default_pools(int sets, int tags);
    hot_sets.delete();
    hot_tags.delete();
    pcs.delete();
    offsets.delete();
    for (int k = 0; k < sets; k++) begin
      int set = rand_below(2048);
      if (k < 2) set = {rand_below(64), 5'd0};
      hot_sets.push_back(set);
    end
    for (int k = 0; k < tags; k++) hot_tags.push_back(27'(rand32()));
    for (int k = 0; k < 6; k++) pcs.push_back(16'(rand32()));
    for (int k = 0; k < 4; k++) offsets.push_back(6'(rand32()));
  endfunction

  // Install lines through misses and fills
  task automatic install(bit [37:0] lines [$], int state);
    bit saved = auto_fill;
    auto_fill = 1;
    fill_delay_min = 0;
    fill_delay_max = 0;
    foreach (lines[k]) begin
      fill_state_override[lines[k]] = state;
      void'(push_request(OP_READ, {lines[k], 6'd0}, 16'h1234, 2));
    end
    drain();
    foreach (lines[k]) fill_state_override.delete(lines[k]);
    auto_fill = saved;
  endtask

  // Line that the next installing fill of a full set evicts, with no tag errors in the set
  function automatic bit [37:0] next_victim(int set);
    int chosen = 0;
    for (int w = 0; w < WAYS; w++) begin
      if (model.state[set][w] == ST_INVALID) fail($sformatf("bench: set %0d is not full", set));
      if (model.age[set][w] > model.age[set][chosen]) chosen = w;
    end
    return {model.tag[set][chosen], 11'(set)};
  endfunction

  // Whether a response was held until the victim record of an earlier step was taken
  function automatic bit held_behind(int step, int victim_step);
    if (!step_response_edge.exists(step) || !step_victim_edge.exists(victim_step)) return 0;
    return step_response_edge[step] > step_victim_edge[victim_step] && step_response_edge[step] > step_edge[step] + 6;
  endfunction

  function automatic bit [37:0] line_of(int set, int number);
    return {27'(32'h0150_0000 + number * 32'h0001_0203 + set), 11'(set)};
  endfunction

  task automatic run_traffic(int edges, string phase);
    random_traffic = 1;
    for (int k = 0; k < edges; k += 500) begin
      wait_edges(edges - k < 500 ? edges - k : 500);
      progress(phase);
    end
    random_traffic = 0;
  endtask

  // Start a throughput window at the next acceptance
  function automatic void start_window();
    measuring = 1;
    measure_first = NEVER;
    measure_last = NEVER;
    measure_count = 0;
    measure_fills = 0;
    bubbles = 0;
    bubbles_waiting = 0;
  endfunction

  // Close the window and give the mean interval between its acceptances
  function automatic real close_window(string what);
    int cycles = int'(measure_last - measure_first);
    real interval = measure_count > 1 ? real'(cycles) / real'(measure_count - 1) : 0.0;
    measuring = 0;
    $display("[%0d] %s: %0d acceptances (%0d fills) over %0d cycles, interval %0.3f cycles, %0d longer gaps (%0d with a port waiting)",
             edge_count, what, measure_count, measure_fills, cycles, interval, bubbles, bubbles_waiting);
    return interval;
  endfunction

  // Check a sustained window against the specification's rate
  function automatic void expect_interval(real interval, string what);
    if (interval > 2.0) fail($sformatf("%s: one acceptance every %0.3f cycles, spec: one lookup every 2 cycles", what, interval));
  endfunction

  // Whether a set has an invalid way and does not hold the line
  function automatic bit free_for(bit [37:0] line);
    int set = int'(line[10:0]);
    bit free = 0;
    for (int w = 0; w < WAYS; w++) begin
      if (model.state[set][w] == ST_INVALID) free = 1;
      else if (model.tag[set][w] == line[37:11]) return 0;
    end
    return free;
  endfunction

  // Reserve transaction IDs for fills with no miss behind them, so that no request takes one
  function automatic void reserve_fill_ids(bit reserve);
    for (int id = LONE_FILL_ID; id < 128; id++) begin
      if (reserve && id_busy[id]) fail($sformatf("bench: ID %0d in flight, not free for lone fills", id));
      id_busy[id] = reserve;
      id_flit[id] = '0;
    end
  endfunction

  // Queue bypass fills of new lines, one a set, offered back to back with no miss behind them
  function automatic void queue_bypass_fills(int first_set, int count);
    for (int k = 0; k < count; k++) begin
      bit [37:0] line = line_of((first_set + k) % SETS, 3);
      int id = LONE_FILL_ID + k % (128 - LONE_FILL_ID);
      fills.push_back('{data: make_fill(line, ST_SHARED_CLEAN, id, 1'b1, 2'd2), due: 0});
    end
  endfunction

  // READ misses back to back, each to a new line of its own set with a free way, each answered by its fill
  // (SHARED_CLEAN, the response's verdict) as soon as the response is taken
  task automatic stream_misses(int first_set, int count, ref bit [37:0] lines [$], output real interval);
    int steps [$];
    int set = first_set;
    int missed = 0;
    int filled = 0;
    lines.delete();
    for (int k = 0; k < count; k++) begin
      bit [37:0] line = line_of(set, 3);
      while (!free_for(line)) begin
        set = (set + 1) % SETS;
        line = line_of(set, 3);
      end
      lines.push_back(line);
      fill_state_override[line] = ST_SHARED_CLEAN;
      steps.push_back(push_request(OP_READ, {line, 6'd0}, 16'h3c5a, 1));
      set = (set + 1) % SETS;
    end
    auto_fill = 1;
    fill_delay_min = 0;
    fill_delay_max = 0;
    fills_with_steps = 1;
    start_window();
    while (!step_edge.exists(steps[$])) @(posedge clk);
    interval = close_window($sformatf("%0d READ misses, each answered by its fill", count));
    drain();
    fills_with_steps = 0;
    foreach (steps[k]) if (!step_result[steps[k]].hit) missed++;
    foreach (lines[k]) begin
      if (!free_for(lines[k]) || step_result[steps[k]].response[19]) filled++;
      fill_state_override.delete(lines[k]);
    end
    if (missed != count || filled != count)
      fail($sformatf("bench: %0d of %0d READs missed, %0d of their fills installed or bypassed", missed, count, filled));
    if (measure_fills < count - 8) fail($sformatf("bench: only %0d fills in the window of %0d misses", measure_fills, count));
  endtask

  // Bypass fills alone, one after another
  task automatic stream_fills(int first_set, int count, output real interval);
    reserve_fill_ids(1);
    queue_bypass_fills(first_set, count);
    start_window();
    while (fills.size() > 0 || fill_presented) @(posedge clk);
    interval = close_window($sformatf("%0d bypass fills alone", count));
    drain();
    reserve_fill_ids(0);
    if (measure_count != count || measure_fills != count)
      fail($sformatf("bench: %0d acceptances and %0d fills in the window of %0d fills", measure_count, measure_fills, count));
  endtask

  // READ hits of installed lines and bypass fills, both offered back to back
  task automatic stream_hits_and_fills(bit [37:0] lines [$], int first_set, int count, output real interval);
    int steps [$];
    int hits = 0;
    reserve_fill_ids(1);
    for (int k = 0; k < count; k++) steps.push_back(push_request(OP_READ, {lines[k % lines.size()], 6'd0}, 16'h3c5b, 1));
    queue_bypass_fills(first_set, count);
    fills_with_steps = 1;
    start_window();
    while (!step_edge.exists(steps[$]) || fills.size() > 0 || fill_presented) @(posedge clk);
    interval = close_window($sformatf("%0d READ hits and %0d bypass fills together", count, count));
    drain();
    fills_with_steps = 0;
    reserve_fill_ids(0);
    foreach (steps[k]) if (step_result[steps[k]].hit) hits++;
    if (hits != count || measure_fills != count)
      fail($sformatf("bench: %0d of %0d READs hit and %0d fills in the window", hits, count, measure_fills));
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    real request_interval;
    real miss_interval;
    real fill_interval;
    real interval;
    real idle_start_ns;
    real idle_end_ns;
    bit [37:0] lines [$];
    default_pools(6, 24);
    present_percent = 85;
    fill_delay_min = 2;
    fill_delay_max = 6;
    void'(push_config(0, 32'(9'(3))));
    void'(push_config(1, 32'(9'(0))));
    void'(push_config(2, 32'(9'(-1))));
    void'(push_config(3, 32'd8));
    drain();
    run_traffic(800, "warm-up");
    drain();

    // busy window: requests alone with fills held back, then requests and fills together
    auto_fill = 0;
    present_percent = 100;
    mix_invalidate = 0;
    busy_start_ns = edge_ns(edge_count + 1);
    start_window();
    run_traffic(600, "sustained requests");
    request_interval = close_window("requests alone");
    auto_fill = 1;
    release_held();
    present_percent = 85;
    mix_invalidate = 10;
    run_traffic(1400, "requests and fills");
    busy_end_ns = edge_ns(edge_count);
    drain();
    progress("busy window drained");

    // sustained windows with fills
    stream_misses(1200, 200, lines, miss_interval);
    progress("misses answered by fills");
    stream_fills(1500, 200, fill_interval);
    progress("fills alone");
    interval = request_interval;
    if (miss_interval > interval) interval = miss_interval;
    if (fill_interval > interval) interval = fill_interval;

    // idle window with the clock running
    idle_start_ns = edge_ns(edge_count + 1);
    wait_edges(2200);
    idle_end_ns = edge_ns(edge_count);
    void'(push_config(9, 0, 0));
    void'(push_config(8, 0, 0));
    drain();

    $display("lookup interval, worst window: requests alone %0.3f, misses and fills %0.3f, fills alone %0.3f",
             request_interval, miss_interval, fill_interval);
    $display("FIGURE lookup_interval_cycles %0.3f", interval);
    $display("FIGURE hit_command_latency_cycles %0d", max_hit_command_latency);
    $display("FIGURE response_latency_cycles %0d", max_response_latency);
    $display("FIGURE busy_start_ns %0.1f", busy_start_ns);
    $display("FIGURE busy_end_ns %0.1f", busy_end_ns);
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", idle_end_ns);
    expect_interval(interval, "worst sustained window");
    if (max_hit_command_latency != 5) fail($sformatf("hit command latency %0d, spec: 5", max_hit_command_latency));
    if (max_response_latency != 6) fail($sformatf("response latency %0d, spec: 6", max_response_latency));
  endtask

  // Acceptance rate with fills: misses answered by their fills, fills alone, and hits beside fills
  task automatic test_fill_rate();
    bit [37:0] lines [$];
    real interval;
    rsp_ready_percent = 100;
    victim_ready_percent = 100;

    // Set the bypass threshold above any sum, so that every miss installs its line for the hits after it
    void'(push_config(0, 32'd255));
    drain();
    stream_misses(100, 400, lines, interval);
    expect_interval(interval, "READ misses answered by their fills");
    progress("misses answered by fills");
    stream_fills(600, 200, interval);
    expect_interval(interval, "bypass fills alone");
    progress("fills alone");
    stream_hits_and_fills(lines, 900, 400, interval);
    expect_interval(interval, "READ hits beside bypass fills");
    progress("hits and fills together");
  endtask

  task automatic test_reset_mid();
    default_pools(6, 20);
    rsp_ready_percent = 75;
    victim_ready_percent = 70;
    mix_config = 3;
    config_registers = '{0, 1, 2, 3, 4};
    run_traffic(1500, "before reset 1");

    // one-cycle reset with traffic flowing; the generator keeps a request waiting through the sweep
    random_traffic = 1;
    start_reset(1, 0);
    first_access_pending = 1;
    wait_sweep();
    run_traffic(1500, "after reset 1");

    // longer reset, again in mid-traffic
    random_traffic = 1;
    start_reset(7, 0);
    first_access_pending = 1;
    wait_sweep();
    run_traffic(800, "after reset 2");
    void'(push_config(9, 0, 0));
    void'(push_config(8, 0, 0));
    drain();
  endtask

  task automatic test_reset_edge();
    bit [37:0] lines [$];
    bit [37:0] pending_line;
    int s;
    default_pools(4, 16);
    lines = '{line_of(300, 0), line_of(300, 1), line_of(301, 0)};
    install(lines, ST_SHARED_CLEAN);

    // request port accepted at R0: a threshold write and an armed injection must be lost
    void'(push_config(0, 32'd5));
    drain();
    auto_fill = 0;
    pending_line = line_of(302, 0);
    void'(push_request(OP_READ, {pending_line, 6'd0}, 16'h0042));
    void'(push_request(OP_READ, {line_of(302, 1), 6'd0}, 16'h0042));
    drain();
    void'(push_config(7, 32'h1000 | 32'h0003));
    fills.push_back('{data: take_held_fill(pending_line), due: 0});
    fills.push_back('{data: take_held_fill(line_of(302, 1)), due: 0});
    start_reset(1, 1);
    if (discarded != 1) fail("bench: no transfer at R0 on the request port");
    auto_fill = 1;
    first_access_pending = 1;
    void'(push_config(0, 0, 0));
    void'(push_config(7, 0, 0));
    void'(push_config(6, 0, 0));
    wait_sweep();
    drain();
    install('{line_of(302, 0)}, ST_EXCLUSIVE_CLEAN);
    s = push_request(OP_READ, {line_of(302, 0), 6'd0}, 16'h0042, 8);
    drain();
    expect_step(s, step_result[s].response[32] == 0, "read after the discarded injection");

    // fill port accepted at R0
    auto_fill = 0;
    pending_line = line_of(303, 0);
    void'(push_request(OP_READ, {pending_line, 6'd0}, 16'h0043));
    drain();
    random_traffic = 1;
    mix_config = 0;
    fills.push_back('{data: take_held_fill(pending_line), due: 0});
    start_reset(3, 2);
    random_traffic = 0;
    if (discarded != 2) fail("bench: no transfer at R0 on the fill port");
    auto_fill = 1;
    first_access_pending = 1;
    s = push_request(OP_READ, {pending_line, 6'd0}, 16'h0043);
    wait_sweep();
    drain();
    expect_step(s, !step_result[s].hit, "read of the line whose fill was discarded");
    run_traffic(600, "after reset");
    drain();
    test_reset_clear();
  endtask

  // Reset with a counter clear in flight, at each distance from the CONFIG's acceptance
  task automatic test_reset_clear();
    int sampled = {6'd21, 5'd0};
    int planted = 1850;
    edge_limit += 40000;
    for (int delay = 0; delay < 8; delay++) begin
      int number = delay % 2 == 0 ? 9 : 8;
      int discards = discarded;
      int skipped, found, clearing, s0, s1, s2;
      void'(push_counter(8, 1));
      void'(push_counter(9, 1));
      plant_error(planted, 1'b0);
      drain();

      // a skip and a corrected error just before the CONFIG, all lost with it
      auto_fill = 0;
      void'(push_request(OP_READ, {line_of(sampled, 2 * delay), 6'd0}, 16'h0f00, 8));
      skipped = push_request(OP_READ, {line_of(sampled, 2 * delay + 1), 6'd0}, 16'h0f00);
      found = push_error_read(planted, 1'b0);
      clearing = push_counter(number, 1);
      reset_after(clearing, delay, 1 + delay % 3);
      auto_fill = 1;
      first_access_pending = 1;
      wait_sweep();
      drain();
      if (delay == 0) begin
        if (discarded != discards + 1 || step_edge.exists(clearing)) fail("bench: clearing CONFIG not taken at R0");
      end else if (!step_edge.exists(clearing) || reset_r0 - step_edge[clearing] != delay) begin
        fail($sformatf("bench: reset not at E%0d of the clearing CONFIG", delay));
      end else begin
        expect_value(clearing, 32'd1, $sformatf("register %0d with one event, reset %0d edges after its clear", number, delay));
      end
      expect_step(skipped, step_result[skipped].skipped, "read before the CONFIG skipped");
      expect_step(found, step_result[found].corrected == 1, "error found before the CONFIG");

      // both counters read zero after the sweep and count again from zero
      s0 = push_counter(8, 0);
      s1 = push_counter(9, 0);
      void'(push_request(OP_READ, {line_of(sampled, 40), 6'd0}, 16'h0f01));
      void'(push_request(OP_READ, {line_of(sampled, 41), 6'd0}, 16'h0f01));
      s2 = push_counter(8, 1);
      drain();
      expect_value(s0, 32'd0, $sformatf("SAMPLE_SKIPS after a reset at E%0d of a clear", delay));
      expect_value(s1, 32'd0, $sformatf("ERROR_COUNTS after a reset at E%0d of a clear", delay));
      expect_value(s2, 32'd1, "SAMPLE_SKIPS counting from zero after the reset");
    end
    progress("resets with a counter clear in flight");
  endtask

  task automatic test_forward();
    bit [37:0] lines [$];
    int set = 777;
    int s;
    int last;
    int evicting [$];
    int alias_steps [$];
    default_pools(2, 16);
    hot_sets = '{set, 778};

    // misses with fills held back, one line more than the set holds, in every valid state
    auto_fill = 0;
    for (int k = 0; k <= WAYS + 6; k++) begin
      bit [2:0] states [4] = '{ST_SHARED_CLEAN, ST_EXCLUSIVE_CLEAN, ST_SHARED_DIRTY, ST_EXCLUSIVE_DIRTY};
      fill_state_override[line_of(set, k)] = states[k % 4];
    end
    for (int k = 0; k <= WAYS; k++) void'(push_request(OP_READ_UNIQUE, {line_of(set, k), 6'(k)}, 16'(k * 77)));
    drain();

    // fills and requests of one set, each two cycles after the last
    void'(push_fill(take_held_fill(line_of(set, 0))));
    s = push_request(OP_READ, {line_of(set, 0), 6'd3}, 16'h0777);
    void'(push_fill(take_held_fill(line_of(set, 1))));
    void'(push_request(OP_WRITEBACK, {line_of(set, 0), 6'd3}, 16'h0777));
    void'(push_request(OP_INVALIDATE, {line_of(set, 0), 6'd3}, 16'h0777));
    void'(push_fill(take_held_fill(line_of(set, 2))));
    void'(push_request(OP_READ_UNIQUE, {line_of(set, 2), 6'd1}, 16'h0778));
    void'(push_request(OP_WRITEBACK, {line_of(set, 2), 6'd1}, 16'h0778));
    void'(push_request(OP_READ, {line_of(set, 1), 6'd1}, 16'h0779));
    drain();
    expect_step(s, step_result[s].hit, "read two cycles after the fill of its line");

    // fill the set to the last way, then evict with fills two cycles apart
    for (int k = 3; k <= WAYS; k++) last = push_fill(take_held_fill(line_of(set, k)), 2);
    drain();
    expect_step(last, step_result[last].installed && step_result[last].way == WAYS - 1 && step_result[last].victims == 0,
                "last fill takes the last way");
    for (int k = WAYS + 1; k <= WAYS + 6; k++) void'(push_request(OP_READ, {line_of(set, k), 6'd0}, 16'(k)));
    drain();
    for (int k = WAYS + 1; k <= WAYS + 6; k++) evicting.push_back(push_fill(take_held_fill(line_of(set, k)), 2));
    void'(push_request(OP_WRITEBACK, {line_of(set, WAYS + 2), 6'd0}, 16'h0011, 2));
    void'(push_request(OP_READ, {line_of(set, WAYS + 3), 6'd0}, 16'h0011, 4));
    void'(push_request(OP_INVALIDATE, {line_of(set, WAYS + 2), 6'd0}, 16'h0011, 2));
    drain();
    foreach (evicting[k]) begin
      expect_step(evicting[k], step_result[evicting[k]].installed && step_result[evicting[k]].victims == 1,
                  "fill into the full set evicts");
    end
    for (int k = 0; k <= WAYS + 6; k++) fill_state_override.delete(line_of(set, k));
    auto_fill = 1;

    // age a full set into five patterns and evict once from each: every way at age 0, age 2 in way 0 alone,
    // the oldest age 1 in every way but one, age 2 in way 1 alone, and age 1 in way 0 alone
    begin
      int aged = 900;
      int hits [5][$];
      int victim_way [5] = '{0, 0, 1, 1, 0};
      lines.delete();
      for (int k = 0; k < WAYS; k++) lines.push_back(line_of(aged, k));
      install(lines, ST_SHARED_CLEAN);
      for (int w = 0; w < WAYS; w++) begin
        hits[0].push_back(w);
        if (w != 0) hits[1].push_back(w);
        if (w != 1) hits[3].push_back(w);
        if (w != 0) hits[4].push_back(w);
      end
      hits[2].push_back(0);
      for (int event_number = 0; event_number < 5; event_number++) begin
        bit [37:0] incoming = line_of(aged, WAYS + event_number);
        int evicting;
        auto_fill = 0;
        void'(hold_miss(incoming, ST_SHARED_CLEAN, 16'h0900));
        drain();
        foreach (hits[event_number][k]) begin
          int w = hits[event_number][k];
          void'(push_request(OP_READ, {model.tag[aged][w], 11'(aged), 6'd0}, 16'h0901));
        end
        evicting = push_fill(take_held_fill(incoming));
        drain();
        expect_step(evicting, step_result[evicting].victims == 1 &&
                    int'(step_result[evicting].victim0[44:41]) == victim_way[event_number],
                    $sformatf("ageing pattern %0d evicts way %0d", event_number, victim_way[event_number]));
      end
      auto_fill = 1;
    end

    // each way's line looked up in the eleven sets that differ from its own in one set bit
    for (int way = 0; way < WAYS; way++) begin
      for (int bit_number = 0; bit_number < 11; bit_number++) begin
        bit [10:0] other = 11'(set) ^ (11'd1 << bit_number);
        alias_steps.push_back(push_request(OP_WRITEBACK, {model.tag[set][way], other, 6'd0}, 16'h0abc));
      end
    end
    drain();
    foreach (alias_steps[k]) begin
      expect_step(alias_steps[k], !step_result[alias_steps[k]].hit && step_result[alias_steps[k]].from_macro,
                  "line of the same tag in a set one bit away misses");
    end

    // random traffic on two sets at full rate, then with backpressure
    present_percent = 70;
    fill_delay_min = 0;
    fill_delay_max = 2;
    run_traffic(1500, "two sets, full rate");
    rsp_ready_percent = 60;
    victim_ready_percent = 60;
    run_traffic(1000, "two sets, backpressure");
    drain();
    test_dead_marking();
  endtask

  // Fill a set with one line a way at one age, and hold back the fills of more lines of it
  task automatic prepare_full_set(int set, bit [2:0] state, bit [1:0] age, int count, ref bit [63:0] incoming [$]);
    bit [37:0] lines [$];
    for (int k = 0; k < WAYS; k++) lines.push_back(line_of(set, k));
    install(lines, state);
    auto_fill = 0;
    for (int k = 0; k < count; k++) void'(hold_miss(line_of(set, WAYS + k), ST_SHARED_CLEAN, 16'h0d0f));
    drain();
    auto_fill = 1;
    incoming.delete();
    for (int k = 0; k < count; k++) incoming.push_back(take_held_fill(line_of(set, WAYS + k)));
    for (int w = 0; w < WAYS; w++) begin
      bit [37:0] line = line_of(set, w);
      if (model.state[set][w] != state || model.age[set][w] != age || model.tag[set][w] != line[37:11])
        fail($sformatf("bench: way %0d of set %0d not filled with its line at age %0d", w, set, age));
    end
  endtask

  // Hit one way of a set by the line that the model holds there
  function automatic int push_hit(bit [3:0] op, int set, int way, int gap = 2);
    return push_request(op, {model.tag[set][way], 11'(set), 6'd0}, 16'h0d00, gap);
  endfunction

  // Check the way that a fill evicted
  function automatic void expect_victim(int step, int way, string what);
    expect_step(step, step_result[step].victims == 1 && step_result[step].installed &&
                int'(step_result[step].victim0[44:41]) == way, $sformatf("%s, victim way %0d", what, way));
  endfunction

  // Check the way and the dead bit of a hit
  function automatic void expect_dead_hit(int step, int way, bit dead, string what);
    expect_step(step, step_result[step].hit && step_result[step].way == way && step_result[step].response[22] == dead,
                $sformatf("%s hits way %0d with dead %0d", what, way, dead));
  endfunction

  // Dead marking of release 1.2. A dead READ hit takes age 3 and a READ_UNIQUE hit age 0, which the victim of a
  // fill into the full set shows. Each case has a set of its own, so that a wrong victim does not spread.
  task automatic test_dead_marking();
    int other = 1000;
    int u, r, f, g;
    bit [63:0] incoming [$];
    rsp_ready_percent = 100;
    victim_ready_percent = 100;
    void'(push_config(4, 32'hf));
    void'(push_config(2, 32'(9'(-256))));
    drain();

    // a dead READ_UNIQUE of each way, then a fill at +2, at +4 past another set, or at +6 from the macros
    for (int way = 0; way < WAYS; way++) begin
      int set = 961 + way;
      int distance = 2 + 2 * (way % 3);
      prepare_full_set(set, ST_SHARED_CLEAN, 2'd2, 1, incoming);
      u = push_hit(OP_READ_UNIQUE, set, way);
      for (int k = 2; k < distance; k += 2) void'(push_request(OP_WRITEBACK, {line_of(other, k), 6'd0}, 16'h0d01));
      f = push_fill(incoming[0], 1);
      drain();
      note_step(f, $sformatf("fill %0d cycles after a dead READ_UNIQUE of way %0d", distance, way));
      expect_distance(u, f, distance, "fill after the READ_UNIQUE");
      expect_dead_hit(u, way, 1'b1, "READ_UNIQUE");
      expect_victim(f, way == 0 ? 1 : 0, "READ_UNIQUE hit kept at age 0");
    end
    progress("dead READ_UNIQUE of every way");

    // dead READ_UNIQUE of way 3 and dead READ of way 9, then two fills from the macros
    prepare_full_set(975, ST_SHARED_CLEAN, 2'd2, 2, incoming);
    u = push_hit(OP_READ_UNIQUE, 975, 3);
    r = push_hit(OP_READ, 975, 9, 8);
    f = push_fill(incoming[0], 7);
    g = push_fill(incoming[1], 7);
    drain();
    expect_dead_hit(u, 3, 1'b1, "READ_UNIQUE");
    expect_dead_hit(r, 9, 1'b1, "READ");
    expect_step(f, step_result[f].from_macro, "first fill reads the set from the macros");
    expect_step(g, step_result[g].from_macro, "second fill reads the set from the macros");
    expect_victim(f, 9, "dead READ hit evicted first");
    expect_victim(g, 0, "READ_UNIQUE hit still not evicted after ageing");

    // dead READ at +2 and at +4 before the fill, after a dead READ_UNIQUE of a lower way
    for (int distance = 2; distance <= 4; distance += 2) begin
      int set = 975 + distance / 2;
      prepare_full_set(set, ST_SHARED_CLEAN, 2'd2, 1, incoming);
      u = push_hit(OP_READ_UNIQUE, set, 1);
      r = push_hit(OP_READ, set, 5, 8);
      if (distance == 4) void'(push_request(OP_WRITEBACK, {line_of(other, 20), 6'd0}, 16'h0d01));
      f = push_fill(incoming[0], 1);
      drain();
      note_step(f, $sformatf("fill %0d cycles after a dead READ", distance));
      expect_distance(r, f, distance, "fill after the READ");
      expect_dead_hit(u, 1, 1'b1, "READ_UNIQUE");
      expect_dead_hit(r, 5, 1'b1, "READ");
      expect_victim(f, 5, $sformatf("dead READ forwarded at +%0d", distance));
    end

    // dead READ, dead READ_UNIQUE two cycles later, fill two cycles after that
    prepare_full_set(978, ST_SHARED_CLEAN, 2'd2, 1, incoming);
    r = push_hit(OP_READ, 978, 5);
    u = push_hit(OP_READ_UNIQUE, 978, 2, 2);
    f = push_fill(incoming[0], 1);
    drain();
    expect_distance(r, f, 4, "chain of READ, READ_UNIQUE and fill");
    expect_dead_hit(r, 5, 1'b1, "READ");
    expect_dead_hit(u, 2, 1'b1, "READ_UNIQUE");
    expect_victim(f, 5, "chain forwards both ages");
    progress("dead READ and READ_UNIQUE forwarded");

    // READ_UNIQUE of a way that a dead READ left at age 3, written back at age 0
    prepare_full_set(979, ST_SHARED_CLEAN, 2'd2, 1, incoming);
    r = push_hit(OP_READ, 979, 4);
    drain();
    if (model.age[979][4] != 2'd3) fail("bench: dead READ did not leave way 4 at age 3");
    u = push_hit(OP_READ_UNIQUE, 979, 4, 8);
    drain();
    f = push_fill(incoming[0], 7);
    drain();
    expect_dead_hit(u, 4, 1'b1, "READ_UNIQUE of the dead way");
    expect_step(u, step_result[u].from_macro && step_result[u].response[18:16] == ST_SHARED_CLEAN, "way 4 read from the macro");
    expect_step(f, step_result[f].from_macro, "fill reads the set from the macros");
    expect_victim(f, 0, "READ_UNIQUE wrote way 4 back at age 0");

    // READ_UNIQUE of an exclusive line inserted at age 3, where only the age changes
    void'(push_config(1, 32'(9'(-256))));
    drain();
    prepare_full_set(980, ST_EXCLUSIVE_CLEAN, 2'd3, 1, incoming);
    void'(push_config(1, 32'd32));
    u = push_hit(OP_READ_UNIQUE, 980, 0, 8);
    f = push_fill(incoming[0], 7);
    drain();
    expect_dead_hit(u, 0, 1'b1, "READ_UNIQUE of an exclusive line at age 3");
    expect_step(f, step_result[f].from_macro, "fill reads the set from the macros");
    expect_victim(f, 1, "READ_UNIQUE wrote way 0 back at age 0");
    progress("READ_UNIQUE of a way at age 3");

    // with the dead enable clear neither hit is marked, and the fill ages the set
    for (int round = 0; round < 2; round++) begin
      int set = 981 + round;
      prepare_full_set(set, ST_SHARED_CLEAN, 2'd2, 1, incoming);
      void'(push_config(4, round == 0 ? 32'b1011 : 32'b1110));
      u = push_hit(OP_READ_UNIQUE, set, 3);
      r = push_hit(OP_READ, set, 9, 8);
      f = push_fill(incoming[0], 1);
      void'(push_config(4, 32'hf));
      drain();
      expect_dead_hit(u, 3, 1'b0, round == 0 ? "READ_UNIQUE, dead enable clear" : "READ_UNIQUE, predictor enable clear");
      expect_dead_hit(r, 9, 1'b0, round == 0 ? "READ, dead enable clear" : "READ, predictor enable clear");
      expect_victim(f, 0, "fill ages the set with no dead way");
    end
    void'(push_config(2, 32'd96));
    drain();
    progress("dead marking");
  endtask

  // Arm an injection into the next write of one way
  function automatic void arm_injection(int way, bit [31:0] low_mask, bit [6:0] high_mask = '0);
    void'(push_config(6, low_mask));
    void'(push_config(7, 32'h1000 | 32'(way << 8) | 32'(high_mask)));
  endfunction

  // Check that two directed steps were accepted a given number of cycles apart
  function automatic void expect_distance(int first, int second, int cycles, string what);
    if (!step_edge.exists(first) || !step_edge.exists(second)) fail($sformatf("bench: %s, step not accepted", what));
    else if (step_edge[second] - step_edge[first] != cycles)
      fail($sformatf("bench: %s, accepted %0d cycles apart instead of %0d", what, step_edge[second] - step_edge[first],
                     cycles));
  endfunction

  // Plant a single-bit error in one way with a hit, read it from the macro, then read the corrected way again
  function automatic void push_plant(int set, int way, int position, ref bit toggle_unique [WAYS], ref plant_t plants [$]);
    int step [3];
    bit [6:0] high_mask = position >= 32 ? 7'd1 << (position - 32) : 7'd0;
    void'(push_config(7, 32'h1000 | 32'(way << 8) | 32'(high_mask)));
    for (int k = 0; k < 3; k++) begin
      step[k] = push_request(toggle_unique[way] ? OP_READ_UNIQUE : OP_READ, {line_of(set, way), 6'd0}, 16'h0600,
                             k == 0 ? 2 : 6);
      toggle_unique[way] = !toggle_unique[way];
    end
    plants.push_back('{step[0], step[1], step[2], way, position});
  endfunction

  // Send a fill that no miss asked for, under an ID that no transaction holds
  function automatic int push_lone_fill(bit [37:0] line, bit [2:0] state, int gap = 2);
    int id = allocate_id();
    id_busy[id] = 1;
    id_flit[id] = {36'd0, line, 6'd0};
    return push_fill(make_fill(line, state, id, 1'b0, 2'd2), gap);
  endfunction

  // Read a counter through a CONFIG, with random write data when it clears
  function automatic int push_counter(int number, bit clear, int gap = 2);
    return push_config(number, clear ? rand32() : 32'd0, clear, gap);
  endfunction

  // Check the register value that a CONFIG step returned
  function automatic void expect_value(int step, bit [31:0] value, string what);
    if (!step_result.exists(step)) fail($sformatf("bench: step %0d (%s) was never accepted", step, what));
    else if (step_result[step].response[63:32] != value)
      fail($sformatf("bench: %s returned %h, expected %h", what, step_result[step].response[63:32], value));
  endfunction

  // Plant an error in way 0 of an empty set by a fill that no miss asked for
  function automatic void plant_error(int set, bit uncorrectable);
    arm_injection(0, uncorrectable ? 32'h0000_0104 : 32'h0000_0004);
    void'(push_lone_fill(line_of(set, 0), ST_SHARED_CLEAN));
  endfunction

  // Read a set with a planted error from the macros, by a missing INVALIDATE or by a fill. A fill is
  // presented one edge after the last acceptance, because its port is offered only when it was seen waiting.
  function automatic int push_error_read(int set, bit as_fill);
    if (as_fill) return push_lone_fill(line_of(set, 1), ST_SHARED_CLEAN, 1);
    return push_request(OP_INVALIDATE, {line_of(set, 9), 6'd0}, 16'h0e00);
  endfunction

  // Drop the records of directed steps that have been checked, to keep long loops small
  function automatic void forget_steps();
    step_result.delete();
    step_edge.delete();
    step_response_edge.delete();
    step_victim_edge.delete();
  endfunction

  task automatic test_errors();
    bit [37:0] lines [$];
    bit [63:0] data;
    int set_a = 341;
    int set_b = 682;
    int set_c = 1001;
    int set_d = 1234;
    int set_e = 1500;
    int set_f = 1777;
    int s0, s1, s2, s3, s4, s5, s6, s7;
    bit toggle_unique [WAYS];
    plant_t plants [$];
    plant_t doubles [$];
    default_pools(2, 16);
    foreach (toggle_unique[w]) toggle_unique[w] = 1'b1;

    // single-bit error read from the macro after a gap, corrected entry forwarded to the next two operations
    install('{line_of(set_a, 0), line_of(set_a, 1)}, ST_SHARED_CLEAN);
    void'(push_request(OP_READ, {line_of(set_a, 1), 6'd0}, 16'h0101));
    auto_fill = 0;
    void'(hold_miss(line_of(set_a, 5), ST_SHARED_CLEAN, 16'h0105));
    drain();
    arm_injection(1, 32'h0000_0020);
    s0 = push_request(OP_READ_UNIQUE, {line_of(set_a, 1), 6'd0}, 16'h0101);
    s1 = push_request(OP_INVALIDATE, {line_of(set_a, 9), 6'd0}, 16'h0109, 8);
    s2 = push_request(OP_READ_UNIQUE, {line_of(set_a, 1), 6'd0}, 16'h0101, 2);
    s3 = push_fill(take_held_fill(line_of(set_a, 5)), 1);
    s4 = push_request(OP_READ_UNIQUE, {line_of(set_a, 1), 6'd0}, 16'h0101, 8);
    drain();
    note_step(s0, "injecting hit");
    note_step(s1, "first read of the set");
    note_step(s2, "read of the corrected way");
    note_step(s3, "fill");
    note_step(s4, "read after a gap");
    expect_distance(s1, s3, 4, "corrected set forwarded twice");
    expect_step(s0, step_result[s0].hit && step_result[s0].way == 1, "write of way 1 takes the injection");
    expect_step(s1, step_result[s1].from_macro && step_result[s1].response[32] && !step_result[s1].hit,
                "single-bit error read from the macro");
    expect_step(s2, !step_result[s2].from_macro && step_result[s2].hit && step_result[s2].way == 1 &&
                !step_result[s2].response[32], "corrected entry forwarded at +2");
    expect_step(s3, !step_result[s3].from_macro && step_result[s3].installed && step_result[s3].corrected == 0,
                "corrected set forwarded to a fill at +4");
    expect_step(s4, step_result[s4].from_macro && step_result[s4].hit && !step_result[s4].response[32],
                "corrected entry written back to the macro");

    // a chain of operations of the set hides the error until the set is read from the macro again
    arm_injection(1, 32'h0000_0400);
    s0 = push_request(OP_WRITEBACK, {line_of(set_a, 1), 6'd0}, 16'h0101);
    s1 = push_request(OP_READ, {line_of(set_a, 0), 6'd0}, 16'h0100, 2);
    s2 = push_request(OP_INVALIDATE, {line_of(set_a, 9), 6'd0}, 16'h0109, 2);
    s3 = push_request(OP_READ, {line_of(set_a, 5), 6'd0}, 16'h0105, 2);
    s4 = push_request(OP_READ, {line_of(set_a, 1), 6'd0}, 16'h0101, 8);
    drain();
    note_step(s0, "injecting write-back");
    note_step(s3, "chain at +6");
    note_step(s4, "read after a gap");
    expect_distance(s0, s3, 6, "unbroken chain");
    expect_step(s0, step_result[s0].hit && step_result[s0].way == 1, "write-back takes the injection");
    expect_step(s1, !step_result[s1].from_macro && !step_result[s1].response[32], "chain hides the error at +2");
    expect_step(s2, !step_result[s2].from_macro && !step_result[s2].response[32], "chain hides the error at +4");
    expect_step(s3, !step_result[s3].from_macro && !step_result[s3].response[32], "chain hides the error at +6");
    expect_step(s4, step_result[s4].from_macro && step_result[s4].response[32] && step_result[s4].hit,
                "error read from the macro after the chain");

    // a rewrite of the way inside the chain removes the error
    arm_injection(2, 32'h0000_0003);
    s0 = push_request(OP_READ_UNIQUE, {line_of(set_a, 5), 6'd0}, 16'h0105);
    s1 = push_request(OP_WRITEBACK, {line_of(set_a, 5), 6'd0}, 16'h0105, 2);
    s2 = push_request(OP_READ, {line_of(set_a, 0), 6'd0}, 16'h0100, 2);
    s3 = push_request(OP_READ, {line_of(set_a, 5), 6'd0}, 16'h0105, 8);
    drain();
    expect_step(s0, step_result[s0].hit && step_result[s0].way == 2, "read-unique takes the injection");
    expect_step(s1, !step_result[s1].from_macro && step_result[s1].hit && step_result[s1].way == 2,
                "write-back rewrites way 2 inside the chain");
    expect_step(s3, step_result[s3].from_macro && step_result[s3].hit && step_result[s3].poisoned == 0,
                "no error left in the macro");

    // an operation six cycles after the last of its set reads the macro, one four cycles after it forwards
    arm_injection(0, 32'h0000_0200);
    s0 = push_request(OP_READ_UNIQUE, {line_of(set_a, 0), 6'd0}, 16'h0100);
    void'(push_request(OP_WRITEBACK, {line_of(77, 3), 6'd0}, 16'h0077, 2));
    void'(push_request(OP_WRITEBACK, {line_of(78, 3), 6'd0}, 16'h0078, 2));
    s1 = push_request(OP_READ_UNIQUE, {line_of(set_a, 0), 6'd0}, 16'h0100, 2);
    drain();
    expect_distance(s0, s1, 6, "read six cycles after the injection");
    expect_step(s0, step_result[s0].hit && step_result[s0].way == 0, "read-unique takes the injection");
    expect_step(s1, step_result[s1].from_macro && step_result[s1].response[32], "error read from the macro at +6");
    arm_injection(0, 32'h0002_0000);
    s0 = push_request(OP_WRITEBACK, {line_of(set_a, 0), 6'd0}, 16'h0100);
    void'(push_request(OP_WRITEBACK, {line_of(77, 3), 6'd0}, 16'h0077, 2));
    s1 = push_request(OP_WRITEBACK, {line_of(set_a, 0), 6'd0}, 16'h0100, 2);
    void'(push_request(OP_WRITEBACK, {line_of(78, 3), 6'd0}, 16'h0078, 2));
    s2 = push_request(OP_READ_UNIQUE, {line_of(set_a, 5), 6'd0}, 16'h0105, 2);
    s3 = push_request(OP_READ, {line_of(set_a, 0), 6'd0}, 16'h0100, 8);
    drain();
    expect_distance(s0, s1, 4, "first forward across four cycles");
    expect_distance(s1, s2, 4, "second forward across four cycles");
    expect_step(s1, !step_result[s1].from_macro && step_result[s1].hit && !step_result[s1].response[32],
                "set forwarded from four cycles before");
    expect_step(s2, !step_result[s2].from_macro && !step_result[s2].response[32], "chain of four-cycle steps");
    expect_step(s3, step_result[s3].from_macro && step_result[s3].response[32], "error still in the macro");

    // a reserved opcode of the set between the injecting operation and the next one forwards nothing
    arm_injection(0, 32'h0000_0800);
    s0 = push_request(OP_READ_UNIQUE, {line_of(set_a, 0), 6'd0}, 16'h0100);
    void'(push_request(OP_WRITEBACK, {line_of(77, 3), 6'd0}, 16'h0077, 2));
    s1 = push_request(4'd9, {line_of(set_a, 0), 6'd0}, 16'h0100, 2);
    s2 = push_request(OP_READ, {line_of(set_a, 0), 6'd0}, 16'h0100, 2);
    drain();
    expect_distance(s0, s2, 6, "read six cycles after the injection");
    expect_distance(s1, s2, 2, "reserved opcode two cycles before the read");
    expect_step(s0, step_result[s0].hit && step_result[s0].way == 0, "read-unique takes the injection");
    expect_step(s2, step_result[s2].from_macro && step_result[s2].response[32] && step_result[s2].hit,
                "error read from the macro past the reserved opcode");

    // a reserved opcode or CONFIG of the set two cycles after an INVALIDATE writes no tags
    s0 = push_request(OP_INVALIDATE, {line_of(set_a, 1), 6'd0}, 16'h0101);
    void'(push_request(4'd12, {line_of(set_a, 1), 6'd0}, 16'h0101, 2));
    void'(push_request(OP_WRITEBACK, {line_of(77, 3), 6'd0}, 16'h0077, 2));
    void'(push_request(OP_WRITEBACK, {line_of(78, 3), 6'd0}, 16'h0078, 2));
    s1 = push_request(OP_WRITEBACK, {line_of(set_a, 1), 6'd0}, 16'h0101, 2);
    s2 = push_request(OP_INVALIDATE, {line_of(set_a, 5), 6'd0}, 16'h0105, 8);
    void'(push_config(9, 32'(set_a) << 6, 1'b0));
    s3 = push_request(OP_WRITEBACK, {line_of(set_a, 5), 6'd0}, 16'h0105, 6);
    drain();
    expect_distance(s0, s1, 8, "write-back eight cycles after the INVALIDATE");
    expect_distance(s2, s3, 8, "write-back eight cycles after the INVALIDATE, CONFIG between");
    expect_step(s0, step_result[s0].hit, "INVALIDATE hits");
    expect_step(s1, step_result[s1].from_macro && !step_result[s1].hit, "line stays invalid past the reserved opcode");
    expect_step(s2, step_result[s2].hit, "INVALIDATE hits");
    expect_step(s3, step_result[s3].from_macro && !step_result[s3].hit, "line stays invalid past the CONFIG");
    progress("errors and forwarding chains");

    // double-bit error read from the macro, poisoned way forwarded to a fill and a read
    lines.delete();
    for (int k = 0; k < WAYS; k++) lines.push_back(line_of(set_b, k));
    install(lines, ST_EXCLUSIVE_DIRTY);
    auto_fill = 0;
    void'(hold_miss(line_of(set_b, 20), ST_EXCLUSIVE_CLEAN, 16'h0220));
    void'(hold_miss(line_of(set_b, 21), ST_EXCLUSIVE_CLEAN, 16'h0221));
    void'(hold_miss(line_of(set_b, 22), ST_EXCLUSIVE_CLEAN, 16'h0222));
    drain();
    arm_injection(5, 32'h0002_0008);
    s0 = push_request(OP_WRITEBACK, {line_of(set_b, 5), 6'd0}, 16'h0205);
    s1 = push_request(OP_READ, {line_of(set_b, 5), 6'd0}, 16'h0205, 8);
    s2 = push_fill(take_held_fill(line_of(set_b, 20)), 1);
    s3 = push_request(OP_READ_UNIQUE, {line_of(set_b, 20), 6'd0}, 16'h0220, 2);
    drain();
    note_step(s1, "read of the poisoned way");
    note_step(s2, "fill at +2");
    expect_distance(s1, s3, 4, "poisoned set forwarded twice");
    expect_step(s0, step_result[s0].hit && step_result[s0].way == 5, "write-back takes the injection");
    expect_step(s1, step_result[s1].from_macro && step_result[s1].response[33] && step_result[s1].poisoned == 14'h20 &&
                !step_result[s1].hit, "way 5 poisoned, read from the macro");
    expect_step(s2, !step_result[s2].from_macro && step_result[s2].way == 5 && step_result[s2].victims == 0,
                "fill at +2 takes the rewritten way 5");
    expect_step(s3, !step_result[s3].from_macro && step_result[s3].hit && step_result[s3].way == 5 &&
                step_result[s3].poisoned == 0, "read at +4 hits the new line");

    // fill reads a double-bit error in a full dirty set: own victim, READ_VICTIM and error report
    arm_injection(7, 32'h0000_0000, 7'h03);
    s0 = push_request(OP_WRITEBACK, {line_of(set_b, 7), 6'd0}, 16'h0207);
    s1 = push_fill(take_held_fill(line_of(set_b, 21)), 8);
    s2 = push_fill(take_held_fill(line_of(set_b, 22)), 1);
    victim_ready_low = 1;
    wait_edges(60);
    victim_ready_low = 0;
    drain();
    expect_step(s1, step_result[s1].from_macro && step_result[s1].poisoned == 14'h80 && step_result[s1].victims == 2 &&
                step_result[s1].commands == 2, "dirty victim, READ_VICTIM, WRITE_FILL and error report");
    expect_step(s2, !step_result[s2].from_macro && step_result[s2].way == 7 && step_result[s2].victims == 0,
                "next fill takes the rewritten way 7");
    auto_fill = 1;
    release_held();
    drain();

    // fills that install nothing still read their set
    install('{line_of(set_c, 0), line_of(set_c, 1), line_of(set_c, 2), line_of(set_c, 3)}, ST_SHARED_DIRTY);
    auto_fill = 0;
    void'(hold_miss(line_of(set_c, 30), ST_SHARED_CLEAN, 16'h0330));
    void'(hold_miss(line_of(set_c, 31), ST_SHARED_CLEAN, 16'h0331));
    void'(hold_miss(line_of(set_c, 32), ST_SHARED_CLEAN, 16'h0332));
    drain();
    arm_injection(1, 32'h0000_0081);
    s0 = push_request(OP_READ_UNIQUE, {line_of(set_c, 1), 6'd0}, 16'h0301);
    data = take_held_fill(line_of(set_c, 30));
    data[48] = 1'b1;
    s1 = push_fill(data, 8);
    s2 = push_request(OP_READ, {line_of(set_c, 1), 6'd0}, 16'h0301, 2);
    arm_injection(2, 32'h0010_0000);
    s3 = push_request(OP_READ_UNIQUE, {line_of(set_c, 2), 6'd0}, 16'h0302);
    data = take_held_fill(line_of(set_c, 31));
    data[40:38] = ST_INVALID;
    s4 = push_fill(data, 8);
    s5 = push_request(OP_READ, {line_of(set_c, 2), 6'd0}, 16'h0302, 2);
    arm_injection(3, 32'h0000_0000, 7'h41);
    s6 = push_request(OP_READ_UNIQUE, {line_of(set_c, 3), 6'd0}, 16'h0303);
    data = take_held_fill(line_of(set_c, 32));
    data[40:38] = 3'b011;
    s7 = push_fill(data, 8);
    void'(push_config(9, 0, 0));
    drain();
    note_step(s1, "bypass fill");
    note_step(s4, "INVALID fill");
    note_step(s7, "fill with an unused state");
    expect_step(s1, step_result[s1].from_macro && step_result[s1].poisoned == 14'h2 && !step_result[s1].installed &&
                step_result[s1].victims == 1 && step_result[s1].commands == 0, "bypass fill poisons way 1 and reports");
    expect_step(s2, !step_result[s2].from_macro && !step_result[s2].hit && step_result[s2].poisoned == 0,
                "poisoned way forwarded from the bypass fill");
    expect_step(s4, step_result[s4].from_macro && step_result[s4].corrected == 1 && !step_result[s4].installed &&
                step_result[s4].victims == 0, "INVALID fill corrects way 2");
    expect_step(s5, !step_result[s5].from_macro && step_result[s5].hit && step_result[s5].way == 2 &&
                !step_result[s5].response[32], "corrected way forwarded from the INVALID fill");
    expect_step(s7, step_result[s7].from_macro && step_result[s7].poisoned == 14'h8 && !step_result[s7].installed &&
                step_result[s7].victims == 1, "fill with an unused state poisons way 3 and reports");
    auto_fill = 1;
    release_held();
    drain();

    // single-bit error found by a fill that evicts, with the victim channel stalled
    lines.delete();
    for (int k = 0; k < WAYS; k++) lines.push_back(line_of(set_d, k));
    install(lines, ST_SHARED_DIRTY);
    auto_fill = 0;
    void'(hold_miss(line_of(set_d, 30), ST_SHARED_CLEAN, 16'h0430));
    void'(hold_miss(line_of(set_d, 31), ST_SHARED_CLEAN, 16'h0431));
    drain();
    arm_injection(3, 32'h0000_4000);
    s0 = push_request(OP_READ, {line_of(set_d, 3), 6'd0}, 16'h0403);
    victim_ready_low = 1;
    s1 = push_fill(take_held_fill(line_of(set_d, 30)), 8);
    s2 = push_fill(take_held_fill(line_of(set_d, 31)), 1);
    wait_edges(60);
    victim_ready_low = 0;
    drain();
    expect_step(s1, step_result[s1].from_macro && step_result[s1].corrected == 1 && step_result[s1].victims == 1,
                "fill corrects way 3 and evicts");
    expect_step(s2, !step_result[s2].from_macro && step_result[s2].corrected == 0 && step_result[s2].victims == 1,
                "next fill forwarded, evicts again");
    auto_fill = 1;
    release_held();

    // poisoned invalid way found beside a hit, whose own write plants a single-bit error
    install('{line_of(set_e, 0), line_of(set_e, 1)}, ST_EXCLUSIVE_CLEAN);
    arm_injection(0, 32'h0000_0003);
    void'(push_request(OP_INVALIDATE, {line_of(set_e, 0), 6'd0}, 16'h0500));
    arm_injection(1, 32'h0000_0100);
    s0 = push_request(OP_READ_UNIQUE, {line_of(set_e, 1), 6'd0}, 16'h0501);
    s1 = push_request(OP_WRITEBACK, {line_of(set_e, 1), 6'd0}, 16'h0501, 8);
    void'(push_config(7, 0));
    void'(push_config(9, 0, 0));
    drain();
    expect_step(s0, step_result[s0].from_macro && step_result[s0].poisoned == 14'h1 && step_result[s0].hit,
                "hit beside a poisoned invalid way");
    expect_step(s1, step_result[s1].from_macro && step_result[s1].corrected == 1 && step_result[s1].poisoned == 0,
                "single-bit error on the hit way");
    progress("error cases");

    // a single-bit error at every codeword bit of every way, each read and corrected once
    lines.delete();
    for (int k = 0; k < WAYS; k++) lines.push_back(line_of(set_f, k));
    install(lines, ST_SHARED_CLEAN);
    for (int position = 0; position < 39; position++) begin
      void'(push_config(6, position < 32 ? 32'd1 << position : 32'd0));
      for (int way = 0; way < WAYS; way++) push_plant(set_f, way, position, toggle_unique, plants);
      drain();
    end
    void'(push_config(7, 32'd0));
    void'(push_config(6, 32'd0));
    drain();
    foreach (plants[k]) begin
      int way = plants[k].way;
      string what = $sformatf("error at codeword bit %0d of way %0d", plants[k].position, way);
      expect_step(plants[k].write, step_result[plants[k].write].hit && step_result[plants[k].write].way == way,
                  {what, " planted by a hit"});
      expect_step(plants[k].read, step_result[plants[k].read].from_macro && step_result[plants[k].read].corrected == 1,
                  {what, " corrected"});
      expect_step(plants[k].reread, step_result[plants[k].reread].from_macro && !step_result[plants[k].reread].response[32],
                  {what, " gone after its correction"});
    end
    progress("single-bit errors at every bit of every way");

    // Pair every data bit with every check bit in way 9 only, to bound the run. Each double error poisons the
    // way, and a fill with no miss behind it installs the line again in the only free way.
    for (int position = 0; position < 32; position++) begin
      void'(push_config(6, 32'd1 << position));
      for (int check_bit = 0; check_bit < 7; check_bit++) begin
        bit [37:0] line = line_of(set_f, 9);
        void'(push_config(7, 32'h1000 | 32'(9 << 8) | (32'd1 << check_bit)));
        s0 = push_request(toggle_unique[9] ? OP_READ_UNIQUE : OP_READ, {line, 6'd0}, 16'h0609);
        toggle_unique[9] = !toggle_unique[9];
        s1 = push_request(OP_WRITEBACK, {line, 6'd0}, 16'h0609, 6);
        s2 = push_lone_fill(line, toggle_unique[9] ? ST_SHARED_CLEAN : ST_EXCLUSIVE_CLEAN);
        doubles.push_back('{s0, s1, s2, 9, position * 8 + check_bit});
      end
      drain();
    end
    void'(push_config(7, 32'd0));
    void'(push_config(6, 32'd0));
    drain();
    foreach (doubles[k]) begin
      string what = $sformatf("double error at data bit %0d and check bit %0d of way 9", doubles[k].position / 8,
                              doubles[k].position % 8);
      expect_step(doubles[k].write, step_result[doubles[k].write].hit && step_result[doubles[k].write].way == 9,
                  {what, " planted by a hit"});
      expect_step(doubles[k].read, step_result[doubles[k].read].from_macro && step_result[doubles[k].read].poisoned == 14'h200,
                  {what, " poisons the way"});
      expect_step(doubles[k].reread, step_result[doubles[k].reread].installed && step_result[doubles[k].reread].way == 9,
                  {what, ", line installed again"});
    end
    progress("double errors in way 9");

    // random traffic over the same sets with one- and two-bit injections
    hot_sets = '{set_a, set_b, set_c, set_d, set_e};
    mix_config = 6;
    mix_reserved = 3;
    config_registers = '{6, 7, 7, 9};
    rsp_ready_percent = 80;
    victim_ready_percent = 80;
    run_traffic(1200, "traffic with injections");
    mix_config = 0;
    void'(push_config(7, 0));
    void'(push_config(9, 0, 0));
    drain();
    $display("injections %0d, planted errors read from the macros %0d, corrected ways %0d, poisoned ways %0d",
             model.injections, model.macro_faults, n_corrected, n_poisoned);
    if (model.unspecified_faults != 0) fail("bench: a mask of unspecified outcome was read");
    test_error_clear();
    test_dead_correction();
  endtask

  // Corrected write-back of a dead hit (release 1.2). Each way takes a line at insertion age 3 whose fill plants a
  // one-bit error. A dead READ of a SHARED line, or a READ_UNIQUE of an EXCLUSIVE one, leaves its state as it was,
  // so the correction alone has the way written, and a second read six cycles later must find no error.
  task automatic test_dead_correction();
    void'(push_config(7, 32'd0));
    void'(push_config(4, 32'hf));
    void'(push_config(1, 32'(9'(-256))));
    void'(push_config(2, 32'(9'(-256))));
    void'(push_counter(9, 1));
    drain();
    for (int pass = 0; pass < 2; pass++) begin
      int set = 1960 + pass;
      bit [3:0] op = pass == 0 ? OP_READ : OP_READ_UNIQUE;
      bit [2:0] states [WAYS];
      int fills [WAYS];
      int reads [WAYS];
      int rereads [WAYS];
      int counts;

      // misses of one line a way, with the fills held back
      for (int w = 0; w < WAYS; w++) begin
        if (model.state[set][w] != ST_INVALID) fail($sformatf("bench: set %0d is not empty", set));
        states[w] = pass == 0 ? (w % 2 == 0 ? ST_SHARED_CLEAN : ST_SHARED_DIRTY)
                              : (w % 2 == 0 ? ST_EXCLUSIVE_CLEAN : ST_EXCLUSIVE_DIRTY);
      end
      auto_fill = 0;
      for (int w = 0; w < WAYS; w++) void'(hold_miss(line_of(set, w), states[w], 16'h0e10));
      drain();
      auto_fill = 1;

      // plant an error by each fill, then read the way twice from the macros
      for (int w = 0; w < WAYS; w++) begin
        int position = (5 * w + 3 * pass) % 39;
        bit [63:0] data = take_held_fill(line_of(set, w));
        if (data[50:49] != 2'd3) fail("bench: miss response without insertion age 3");
        arm_injection(w, position < 32 ? 32'd1 << position : 32'd0, position >= 32 ? 7'd1 << (position - 32) : 7'd0);
        fills[w] = push_fill(data);
        reads[w] = push_request(op, {line_of(set, w), 6'd0}, 16'h0e11, 6);
        rereads[w] = push_request(op, {line_of(set, w), 6'd0}, 16'h0e11, 6);
      end
      counts = push_counter(9, 1);
      drain();
      for (int w = 0; w < WAYS; w++) begin
        string what = $sformatf("%s of way %0d", pass == 0 ? "dead READ" : "dead READ_UNIQUE", w);
        expect_step(fills[w], step_result[fills[w]].installed && step_result[fills[w]].way == w, "fill takes the next way");
        expect_distance(fills[w], reads[w], 6, {what, " six cycles after the fill"});
        expect_step(reads[w], step_result[reads[w]].from_macro && step_result[reads[w]].hit &&
                    step_result[reads[w]].way == w && step_result[reads[w]].response[18:16] == states[w] &&
                    step_result[reads[w]].corrected == 1 && step_result[reads[w]].response[22],
                    {what, " hits the planted error, corrected and dead"});
        expect_step(rereads[w], step_result[rereads[w]].from_macro && step_result[rereads[w]].hit &&
                    !step_result[rereads[w]].response[32], {what, ", read again, finds no error"});
      end
      expect_value(counts, 32'(WAYS), $sformatf("ERROR_COUNTS after %0d corrected dead hits", WAYS));
      progress(pass == 0 ? "corrected dead READ hits" : "corrected dead READ_UNIQUE hits");
    end
    void'(push_config(1, 32'd32));
    drain();

    // A dead READ_UNIQUE of an exclusive line at age 0 changes nothing, so it must leave an armed injection for
    // the next write of the way, here a WRITEBACK.
    begin
      int set = 1962;
      bit [37:0] lines [$];
      bit [43:0] a = {line_of(set, 6), 6'd0};
      int first, u, check, written, found, counts;
      for (int k = 0; k <= 6; k++) lines.push_back(line_of(set, k));
      install(lines, ST_EXCLUSIVE_CLEAN);
      void'(push_config(4, 32'b1011));
      first = push_request(OP_READ_UNIQUE, a, 16'h0e12);
      void'(push_config(4, 32'hf));
      arm_injection(6, 32'h0000_0040);
      u = push_request(OP_READ_UNIQUE, a, 16'h0e12);
      check = push_request(OP_READ_UNIQUE, a, 16'h0e12, 6);
      written = push_request(OP_WRITEBACK, a, 16'h0e12, 6);
      found = push_request(OP_READ, a, 16'h0e12, 6);
      counts = push_counter(9, 1);
      drain();
      expect_dead_hit(first, 6, 1'b0, "READ_UNIQUE with the dead enable clear");
      expect_step(u, step_result[u].hit && step_result[u].way == 6 && step_result[u].response[22] &&
                  step_result[u].response[18:16] == ST_EXCLUSIVE_CLEAN, "dead READ_UNIQUE of an exclusive line at age 0");
      expect_step(check, step_result[check].from_macro && step_result[check].hit && !step_result[check].response[32],
                  "no injection written by the unchanged READ_UNIQUE");
      expect_step(written, step_result[written].from_macro && step_result[written].hit, "WRITEBACK takes the injection");
      expect_step(found, step_result[found].from_macro && step_result[found].corrected == 1,
                  "error planted by the WRITEBACK read from the macro");
      expect_value(counts, 32'd1, "ERROR_COUNTS after the error planted by the WRITEBACK");
      progress("injection left armed by an unchanged READ_UNIQUE hit");
    end
    void'(push_config(2, 32'd96));
    drain();
  endtask

  // Counter clear of ERROR_COUNTS
  task automatic test_error_clear();
    int base = 1810;
    int sampled = {6'd50, 5'd0};
    bit [43:0] a = {line_of(sampled, 0), 6'd1};
    int reads [$];
    int s0, s1, s2;
    int saturated = base + 30;
    int errors_start;
    rsp_ready_percent = 100;
    victim_ready_percent = 100;
    void'(push_config(4, 32'hf));
    void'(push_config(5, 32'd0));
    void'(push_counter(9, 1));
    drain();

    // read and clear three corrected and two poisoned ways, each in its own set
    for (int k = 0; k < 5; k++) plant_error(base + k, k >= 3);
    drain();
    for (int k = 0; k < 5; k++) reads.push_back(push_error_read(base + k, 1'b0));
    s0 = push_counter(9, 1);
    s1 = push_counter(9, 0);
    drain();
    foreach (reads[k]) begin
      expect_step(reads[k], step_result[reads[k]].from_macro &&
                  (k >= 3 ? step_result[reads[k]].poisoned == 14'h1 : step_result[reads[k]].corrected == 1),
                  "planted error read from the macro");
    end
    expect_value(s0, {16'd2, 16'd3}, "ERROR_COUNTS after three corrected and two poisoned ways");
    expect_value(s1, 32'd0, "ERROR_COUNTS after its clear");
    progress("ERROR_COUNTS read and cleared");

    // errors found two and four cycles before the clear, and six and eight after it, by requests and then fills
    for (int round = 0; round < 2; round++) begin
      int first = base + 10 + 4 * round;
      int found [4];
      for (int k = 0; k < 4; k++) plant_error(first + k, k % 2 == 1);
      drain();
      found[0] = push_error_read(first, 1'b0);
      found[1] = push_error_read(first + 1, round == 1);
      s0 = push_counter(9, 1);
      found[2] = push_error_read(first + 2, round == 1);
      found[3] = push_error_read(first + 3, 1'b0);
      s1 = push_counter(9, 0);
      s2 = push_counter(9, 1);
      drain();
      note_step(found[1], "error found just before the CONFIG");
      note_step(s0, "clearing CONFIG");
      note_step(found[2], "error found just after the CONFIG");
      expect_distance(found[0], found[1], 2, "errors found four and two cycles before the CONFIG");
      expect_distance(found[1], s0, 2, "error found just before the CONFIG");
      expect_distance(s0, found[2], 6, "error found just after the CONFIG");
      expect_distance(found[2], found[3], 2, "errors found six and eight cycles after the CONFIG");
      for (int k = 0; k < 4; k++) begin
        expect_step(found[k], step_result[found[k]].from_macro &&
                    (k % 2 == 1 ? step_result[found[k]].poisoned == 14'h1 : step_result[found[k]].corrected == 1),
                    "planted error read from the macro");
      end
      expect_value(s0, {16'd1, 16'd1}, "ERROR_COUNTS with errors found just before the CONFIG");
      expect_value(s1, {16'd1, 16'd1}, "ERROR_COUNTS with errors found just after its clear");
      expect_value(s2, {16'd1, 16'd1}, "ERROR_COUNTS read again and cleared");
    end
    progress("ERROR_COUNTS cleared in CONFIG order");

    // back-to-back CONFIGs with both counters holding counts: a clear of one counter keeps the other
    install('{a[43:6]}, ST_SHARED_CLEAN);
    for (int round = 0; round < 2; round++) begin
      int c [5];
      plant_error(base + 20 + 2 * round, 1'b0);
      plant_error(base + 21 + 2 * round, 1'b1);
      void'(push_counter(8, 1));
      void'(push_counter(9, 1));
      drain();
      void'(push_error_read(base + 20 + 2 * round, 1'b0));
      void'(push_error_read(base + 21 + 2 * round, 1'b0));
      for (int k = 0; k < 3; k++) void'(push_request(OP_READ, a, 16'h0e01, k == 0 ? 8 : 2));
      if (round == 0) begin
        c[0] = push_counter(8, 0);
        c[1] = push_counter(9, 1);
        c[2] = push_counter(8, 1);
        c[3] = push_counter(9, 0);
        c[4] = push_config(8, 32'hffff_ffff, 1'b1);
      end else begin
        c[0] = push_counter(8, 1);
        c[1] = push_counter(9, 0);
        c[2] = push_config(9, 32'hffff_ffff, 1'b1);
        c[3] = push_counter(9, 1);
        c[4] = push_counter(8, 0);
      end
      drain();
      for (int k = 1; k < 5; k++) expect_distance(c[k - 1], c[k], 6, "back-to-back CONFIGs");
      if (round == 0) begin
        expect_value(c[0], 32'd2, "SAMPLE_SKIPS read");
        expect_value(c[1], {16'd1, 16'd1}, "ERROR_COUNTS read and cleared");
        expect_value(c[2], 32'd2, "SAMPLE_SKIPS after the clear of ERROR_COUNTS");
        expect_value(c[3], 32'd0, "ERROR_COUNTS after its clear");
        expect_value(c[4], 32'd0, "SAMPLE_SKIPS after its clear");
      end else begin
        expect_value(c[0], 32'd2, "SAMPLE_SKIPS read and cleared");
        expect_value(c[1], {16'd1, 16'd1}, "ERROR_COUNTS after the clear of SAMPLE_SKIPS");
        expect_value(c[2], {16'd1, 16'd1}, "ERROR_COUNTS written with all ones");
        expect_value(c[3], 32'd0, "ERROR_COUNTS after a write of all ones");
        expect_value(c[4], 32'd0, "SAMPLE_SKIPS after its clear");
      end
    end
    progress("back-to-back counter CONFIGs");

    // Saturate the corrected count. Each INVALIDATE reads the set from the macro and corrects way 0, and its
    // write-back takes the injection armed just before it, so every pass costs one CONFIG and one request.
    void'(push_counter(9, 1));
    void'(push_config(6, 32'h0000_2000));
    void'(push_config(7, 32'h1000));
    void'(push_lone_fill(line_of(saturated, 0), ST_SHARED_CLEAN));
    drain();
    errors_start = n_corrected;
    edge_limit += 560000;
    for (int chunk = 0; chunk < 32; chunk++) begin
      for (int k = 0; k < 2050; k++) begin
        void'(push_config(7, 32'h1000));
        void'(push_request(OP_INVALIDATE, {line_of(saturated, 9), 6'd0}, 16'h0e02));
      end
      drain(20000);
      forget_steps();
      if (chunk % 8 == 7) $display("[%0d] corrected count saturation: %0d errors", edge_count, n_corrected - errors_start);
    end
    s0 = push_counter(9, 0);
    s1 = push_counter(9, 1);
    void'(push_request(OP_INVALIDATE, {line_of(saturated, 9), 6'd0}, 16'h0e02));
    s2 = push_counter(9, 0);
    drain();
    if (n_corrected - errors_start < 65600) fail($sformatf("bench: only %0d corrected errors for saturation", n_corrected - errors_start));
    expect_value(s0, 32'h0000_ffff, "ERROR_COUNTS with the corrected count saturated");
    expect_value(s1, 32'h0000_ffff, "saturated ERROR_COUNTS read and cleared");
    expect_value(s2, 32'h0000_0001, "ERROR_COUNTS counting again after the clear of a saturated count");
    progress("corrected count saturated and cleared");
  endtask

  task automatic test_victim_hold();
    bit [37:0] lines [$];
    bit [37:0] victim;
    int set = 1500;
    int other = 1600;
    int s0, s1, s2, s3, s4;
    default_pools(3, 16);

    // full set with a dirty line in way 0, the first victim
    void'(push_config(1, 32'd200));
    install('{line_of(set, 0)}, ST_EXCLUSIVE_DIRTY);
    for (int k = 1; k < WAYS; k++) lines.push_back(line_of(set, k));
    install(lines, ST_SHARED_CLEAN);
    install('{line_of(other, 0)}, ST_EXCLUSIVE_DIRTY);

    // eviction of the dirty line under victim_ready low, then INVALIDATE and READ of it
    auto_fill = 0;
    void'(hold_miss(line_of(set, WAYS), ST_SHARED_CLEAN, 16'h0512));
    void'(hold_miss(line_of(set, WAYS + 1), ST_SHARED_CLEAN, 16'h0513));
    drain();
    victim_ready_low = 1;
    s0 = push_fill(take_held_fill(line_of(set, WAYS)));
    s1 = push_request(OP_INVALIDATE, {line_of(set, 0), 6'd0}, 16'h0500);
    s2 = push_request(OP_READ, {line_of(set, 0), 6'd0}, 16'h0500);
    s3 = push_request(OP_INVALIDATE, {line_of(other, 0), 6'd0}, 16'h0600);
    s4 = push_request(OP_READ, {line_of(other, 7), 6'd0}, 16'h0607);
    wait_edges(50);
    victim_ready_low = 0;
    auto_fill = 1;
    drain();
    expect_step(s0, step_result[s0].victims == 1 && step_result[s0].victim0[37:0] == line_of(set, 0) &&
                step_result[s0].victim0[40] == 1'b1, "dirty eviction of way 0");
    expect_step(s1, !step_result[s1].hit && held_behind(s1, s0), "INVALIDATE of the evicted line held behind its record");
    expect_step(s2, !step_result[s2].hit && held_behind(s2, s0), "READ of the evicted line held behind its record");
    expect_step(s3, step_result[s3].victims == 1, "INVALIDATE of a dirty line sends its own victim");

    // the next victim made dirty, evicted, then INVALIDATE two cycles and READ_UNIQUE four cycles after the fill
    victim = next_victim(set);
    void'(push_request(OP_WRITEBACK, {victim, 6'd0}, 16'h0501));
    drain();
    victim_ready_low = 1;
    s0 = push_fill(take_held_fill(line_of(set, WAYS + 1)));
    s1 = push_request(OP_INVALIDATE, {victim, 6'd0}, 16'h0501);
    s2 = push_request(OP_READ_UNIQUE, {victim, 6'd0}, 16'h0501);
    wait_edges(30);
    victim_ready_low = 0;
    drain();
    expect_step(s0, step_result[s0].victims == 1 && step_result[s0].victim0[37:0] == victim &&
                step_result[s0].victim0[40:38] == ST_SHARED_DIRTY, "dirty eviction of the written-back line");
    expect_step(s1, !step_result[s1].hit && held_behind(s1, s0), "INVALIDATE held behind the record");
    expect_step(s2, !step_result[s2].hit && held_behind(s2, s0), "READ_UNIQUE held behind the record");
    release_held();
    drain();

    // a response held behind the second queued record, at every place of the response queue
    for (int ahead = 0; ahead < llc_tag_pkg::QUEUE_DEPTH; ahead++) begin
      int deep = 1400 + ahead;
      int evict_first, evict_second, held, passing;
      lines.delete();
      for (int k = 0; k < WAYS; k++) lines.push_back(line_of(deep, k));
      install(lines, ST_SHARED_CLEAN);
      void'(push_request(OP_WRITEBACK, {line_of(deep, 0), 6'd0}, 16'h0540));
      void'(push_request(OP_WRITEBACK, {line_of(deep, 1), 6'd0}, 16'h0540));
      auto_fill = 0;
      void'(hold_miss(line_of(deep, WAYS), ST_SHARED_CLEAN, 16'h0541));
      void'(hold_miss(line_of(deep, WAYS + 1), ST_SHARED_CLEAN, 16'h0542));
      void'(hold_miss(line_of(deep + 20, 0), ST_SHARED_CLEAN, 16'h0547));
      drain();
      auto_fill = 1;

      // first record queued, then the second, then responses ahead of the held READ
      victim_ready_low = 1;
      rsp_ready_low = 1;
      evict_first = push_fill(take_held_fill(line_of(deep, WAYS)));
      evict_second = push_fill(take_held_fill(line_of(deep, WAYS + 1)));
      for (int k = 0; k < ahead; k++) void'(push_request(OP_WRITEBACK, {line_of(deep + 10, k), 6'd0}, 16'h0545));
      held = push_request(OP_READ, {line_of(deep, 1), 6'd0}, 16'h0546);
      passing = push_fill(take_held_fill(line_of(deep + 20, 0)));
      while (!step_edge.exists(passing)) @(posedge clk);
      wait_edges(10);

      // take the first record alone, then let the responses ahead leave
      victim_ready_low = 0;
      wait_edges(1);
      victim_ready_low = 1;
      wait_edges(10);
      rsp_ready_low = 0;
      wait_edges(20);
      victim_ready_low = 0;
      drain();
      if (step_response_edge.exists(held) && step_victim_edge.exists(evict_second))
        $display("  READ behind %0d responses accepted at %0d, answered at %0d, its record taken at %0d", ahead,
                 step_edge[held], step_response_edge[held], step_victim_edge[evict_second]);
      expect_step(evict_first, step_result[evict_first].victims == 1 &&
                  step_result[evict_first].victim0[37:0] == line_of(deep, 0) &&
                  step_result[evict_first].victim0[40], "first dirty eviction");
      expect_step(evict_second, step_result[evict_second].victims == 1 &&
                  step_result[evict_second].victim0[37:0] == line_of(deep, 1) && step_result[evict_second].victim0[40],
                  "second dirty eviction");
      expect_step(held, !step_result[held].hit && held_behind(held, evict_second),
                  $sformatf("READ held behind the second record with %0d responses ahead", ahead));
    end
    release_held();
    drain();

    // dirty evictions under random victim backpressure
    lines.delete();
    for (int k = 0; k < WAYS; k++) lines.push_back(line_of(other, 20 + k));
    install(lines, ST_SHARED_DIRTY);
    hot_sets = '{other, set};
    present_percent = 40;
    mix_writeback = 25;
    mix_invalidate = 20;
    victim_ready_percent = 25;
    fill_delay_max = 1;
    run_traffic(1500, "dirty traffic, victim backpressure");
    victim_ready_percent = 100;
    drain();
    $display("responses held behind victims: %0d", n_held);
    test_full_queues();
  endtask

  // Fill each queue to its depth behind a stalled receiver, so that the readies wait for room
  task automatic test_full_queues();
    int full_set = 1450;
    int ahead_set = 1460;
    int evict_set = 1461;
    int depth = llc_tag_pkg::QUEUE_DEPTH;
    int fills_before;
    int dirty;
    int incoming = 0;
    bit [37:0] lines [$];

    // A READ of a line evicted two cycles before it waits for the record at each place that an eviction can take.
    // An evicting fill needs two free places, so its record never reaches the last place.
    for (int k = 0; k < WAYS; k++) lines.push_back(line_of(ahead_set, k));
    install(lines, ST_SHARED_CLEAN);
    lines.delete();
    for (int k = 0; k < WAYS; k++) lines.push_back(line_of(evict_set, k));
    install(lines, ST_SHARED_CLEAN);
    for (int place = 0; place < depth - 1; place++) begin
      bit [37:0] victim = next_victim(evict_set);
      int evicting, held;
      victim_ready_low = 1;
      for (int k = 0; k < place; k++) void'(push_lone_fill(line_of(ahead_set, WAYS + incoming++), ST_SHARED_CLEAN));
      evicting = push_lone_fill(line_of(evict_set, WAYS + place), ST_SHARED_CLEAN);
      held = push_request(OP_READ, {victim, 6'd0}, 16'h0565);
      while (!step_edge.exists(held)) @(posedge clk);
      wait_edges(20);
      victim_ready_low = 0;
      drain();
      expect_step(evicting, step_result[evicting].victims == 1 && step_result[evicting].victim0[37:0] == victim &&
                  step_result[evicting].victim0[46:45] == CAUSE_EVICT, "fill evicts the line read after it");
      expect_step(held, !step_result[held].hit && held_behind(held, evicting),
                  $sformatf("READ held behind the record of its line at place %0d", place));
    end
    progress("READs held behind an eviction at each place");

    lines.delete();
    for (int k = 0; k < WAYS; k++) lines.push_back(line_of(full_set, k));
    install(lines, ST_SHARED_CLEAN);
    install('{line_of(full_set + 1, 0)}, ST_EXCLUSIVE_DIRTY);
    auto_fill = 0;
    for (int k = 0; k < depth; k++) void'(hold_miss(line_of(full_set, WAYS + k), ST_SHARED_CLEAN, 16'h0560));
    drain();
    auto_fill = 1;

    // Evicting fills leave two victim places, which WRITEBACK misses take in turn, each from the place that the one
    // before returns at its E5. One more evicting fill leaves one place, a dirty INVALIDATE takes it, and the
    // WRITEBACKs behind it wait.
    max_victims_held = 0;
    victim_ready_low = 1;
    for (int k = 0; k < depth - 2; k++) void'(push_fill(take_held_fill(line_of(full_set, WAYS + k))));
    for (int k = 0; k < 6; k++) void'(push_request(OP_WRITEBACK, {line_of(full_set + 2, 10 + k), 6'd0}, 16'h0561));
    void'(push_fill(take_held_fill(line_of(full_set, WAYS + depth - 2))));
    dirty = push_request(OP_INVALIDATE, {line_of(full_set + 1, 0), 6'd0}, 16'h0561);
    for (int k = 0; k < 4; k++) void'(push_request(OP_WRITEBACK, {line_of(full_set + 2, k), 6'd0}, 16'h0562));
    wait_edges(80);
    if (max_victims_held != depth || seq.size() != 3)
      fail($sformatf("bench: %0d victim places held at most and %0d steps left behind a full victim queue", max_victims_held,
                     seq.size()));
    victim_ready_low = 0;
    drain();
    expect_step(dirty, step_result[dirty].victims == 1, "INVALIDATE of a dirty line takes the last victim place");
    progress("victim queue filled to its depth");

    // WRITEBACK misses fill the response queue, the requests behind wait, and a fill passes them
    max_responses_held = 0;
    rsp_ready_low = 1;
    for (int k = 0; k < depth + 4; k++) void'(push_request(OP_WRITEBACK, {line_of(full_set + 3, k), 6'd0}, 16'h0563));
    wait_edges(60);
    fills_before = n_fills;
    fills_with_steps = 1;
    fills.push_back('{data: take_held_fill(line_of(full_set, WAYS + depth - 1)), due: 0});
    wait_edges(30);
    if (max_responses_held != depth || seq.size() != 3 || n_fills != fills_before + 1)
      fail($sformatf("bench: %0d response places held at most, %0d steps left and %0d fills taken behind a full response queue",
                     max_responses_held, seq.size(), n_fills - fills_before));
    rsp_ready_low = 0;
    drain();
    fills_with_steps = 0;
    progress("response queue filled to its depth");
  endtask

  task automatic test_opcodes();
    int set = 1900;
    int s [$];
    default_pools(4, 16);

    // registers: reset values, masks, read-only and unlisted registers
    for (int k = 0; k < 16; k++) void'(push_config(k, 32'h0, 1'b0));
    for (int k = 0; k < 16; k++) void'(push_config(k, 32'hffff_ffff, 1'b0));
    for (int k = 0; k < 16; k++) void'(push_config(k, 32'hffff_ffff, 1'b1));
    for (int k = 0; k < 16; k++) void'(push_config(k, 32'h0, 1'b1));
    void'(push_config(7, 32'h0000_0000));
    void'(push_config(4, 32'h0000_000f));
    void'(push_config(0, 32'd120));
    void'(push_config(1, 32'd32));
    void'(push_config(2, 32'd96));
    void'(push_config(3, 32'd40));
    drain();

    // WRITEBACK and INVALIDATE on hits and misses
    install('{line_of(set, 0), line_of(set, 1), line_of(set, 2)}, ST_SHARED_CLEAN);
    install('{line_of(set, 3)}, ST_EXCLUSIVE_DIRTY);
    s.push_back(push_request(OP_WRITEBACK, {line_of(set, 0), 6'd0}, 16'h0900));
    s.push_back(push_request(OP_WRITEBACK, {line_of(set, 0), 6'd0}, 16'h0900, 6));
    s.push_back(push_request(OP_WRITEBACK, {line_of(set, 9), 6'd0}, 16'h0909));
    s.push_back(push_request(OP_INVALIDATE, {line_of(set, 1), 6'd0}, 16'h0901));
    s.push_back(push_request(OP_INVALIDATE, {line_of(set, 3), 6'd0}, 16'h0903));
    s.push_back(push_request(OP_INVALIDATE, {line_of(set, 8), 6'd0}, 16'h0908));
    s.push_back(push_request(OP_INVALIDATE, {line_of(set, 0), 6'd0}, 16'h0900));
    s.push_back(push_request(OP_READ, {line_of(set, 2), 6'd0}, 16'h0902));
    s.push_back(push_request(OP_READ_UNIQUE, {line_of(set, 2), 6'd0}, 16'h0902));
    s.push_back(push_request(OP_WRITEBACK, {line_of(set, 2), 6'd0}, 16'h0902));
    s.push_back(push_request(OP_READ, {line_of(set, 2), 6'd0}, 16'h0902));
    s.push_back(push_request(OP_READ_UNIQUE, {line_of(set, 2), 6'd0}, 16'h0902));
    drain();
    expect_step(s[0], step_result[s[0]].hit && step_result[s[0]].commands == 1, "WRITEBACK hit");
    expect_step(s[2], !step_result[s[2]].hit && step_result[s[2]].commands == 0, "WRITEBACK miss");
    expect_step(s[3], step_result[s[3]].hit && step_result[s[3]].victims == 0, "INVALIDATE of a clean line");
    expect_step(s[4], step_result[s[4]].hit && step_result[s[4]].victims == 1, "INVALIDATE of a dirty line");
    expect_step(s[5], !step_result[s[5]].hit, "INVALIDATE miss");

    // reserved opcodes
    for (int op = 5; op < 16; op++) void'(push_request(4'(op), {line_of(set, 2), 6'd0}, 16'h0902));
    void'(push_request(OP_READ, {line_of(set, 2), 6'd0}, 16'h0902));
    drain();

    // fills that install nothing, and a second fill of a present line
    begin
      int id;
      int merge;
      int check;
      auto_fill = 0;
      void'(push_request(OP_READ, {line_of(set, 20), 6'd0}, 16'h0920));
      void'(push_request(OP_READ, {line_of(set, 21), 6'd0}, 16'h0921));
      void'(push_request(OP_READ, {line_of(set, 22), 6'd0}, 16'h0922));
      void'(push_request(OP_READ, {line_of(set, 23), 6'd0}, 16'h0923));
      void'(push_request(OP_READ, {line_of(set, 24), 6'd0}, 16'h0924));
      drain();
      for (int k = 20; k < 25; k++) begin
        bit [63:0] d = take_held_fill(line_of(set, k));
        case (k)
          20: d[40:38] = 3'b000;
          21: d[40:38] = 3'b011;
          22: d[40:38] = 3'b100;
          23: d[40:38] = 3'b111;
          default: begin
            d[40:38] = ST_EXCLUSIVE_CLEAN;
            d[48] = 1'b1;
          end
        endcase
        void'(push_fill(d));
      end
      fill_state_override[line_of(set, 20)] = ST_SHARED_CLEAN;
      void'(push_request(OP_READ, {line_of(set, 20), 6'd0}, 16'h0920));
      void'(push_request(OP_READ, {line_of(set, 24), 6'd0}, 16'h0924));
      drain();
      auto_fill = 1;
      release_held();
      drain();
      fill_state_override.delete(line_of(set, 20));
      id = allocate_id();
      merge = push_fill(make_fill(line_of(set, 20), ST_SHARED_DIRTY, id, 1'b0, 2'd2));
      check = push_request(OP_READ, {line_of(set, 20), 6'd0}, 16'h0920);
      drain();
      expect_step(merge, !step_result[merge].installed && step_result[merge].commands == 0 && step_result[merge].victims == 0,
                  "second fill of a present line merges its state");
      expect_step(check, step_result[check].hit && step_result[check].response[18:16] == ST_SHARED_DIRTY,
                  "line held as SHARED_DIRTY after the merge");
    end

    // mixed opcodes under random backpressure
    hot_sets = '{set, 1901, 64};
    mix_reserved = 4;
    mix_writeback = 25;
    mix_invalidate = 25;
    rsp_ready_percent = 60;
    victim_ready_percent = 60;
    run_traffic(1500, "all opcodes");
    drain();
  endtask

  task automatic test_contend();
    default_pools(5, 40);
    present_percent = 30;
    fill_delay_min = 0;
    fill_delay_max = 0;
    wide_sets = 1;
    run_traffic(1500, "contention, receivers ready");
    rsp_ready_percent = 70;
    victim_ready_percent = 70;
    run_traffic(1500, "contention, backpressure");
    drain();
    $display("cycles with both ports waiting: %0d", n_both_waiting);
    if (n_both_waiting < 200) fail("bench: too few cycles with both ports waiting");
    test_fill_rate();
  endtask

  task automatic test_config();
    int s0, s1, s2, s3, s4, s5;
    bit [43:0] a;
    default_pools(5, 20);

    // a threshold write flips the verdict exactly at the CONFIG
    a = {line_of(1700, 0), 6'd9};
    void'(push_request(OP_WRITEBACK, a, 16'h2222));
    s0 = push_request(OP_WRITEBACK, a, 16'h2222, 8);
    void'(push_config(2, 32'(9'(-1))));
    s1 = push_request(OP_WRITEBACK, a, 16'h2222);
    void'(push_config(0, 32'(9'(-1))));
    s2 = push_request(OP_WRITEBACK, a, 16'h2222);
    void'(push_config(4, 32'b0011));
    s3 = push_request(OP_WRITEBACK, a, 16'h2222);
    void'(push_config(1, 32'(9'(-3))));
    void'(push_config(4, 32'b1110));
    s4 = push_request(OP_WRITEBACK, a, 16'h2222);
    void'(push_config(4, 32'b1111));
    void'(push_config(5, 32'd7));
    s5 = push_request(OP_READ, {line_of({6'd3, 5'd7}, 1), 6'd0}, 16'h2223);
    drain();
    expect_step(s0, step_result[s0].response[22] == 0, "not dead before the write");
    expect_step(s1, step_result[s1].response[22] == 1, "dead after the write");
    expect_step(s2, step_result[s2].response[19] == 1, "bypass after the write");
    expect_step(s3, step_result[s3].response[22] == 0 && step_result[s3].response[19] == 1, "dead disabled");
    expect_step(s4, step_result[s4].response[21:20] == 2 && step_result[s4].response[19] == 0, "predictor disabled");
    expect_step(s5, step_result[s5].sampled, "new sampled set");

    // random threshold, enable and sample-select writes in mid-traffic
    hot_sets = '{{6'd3, 5'd7}, {6'd9, 5'd0}, {6'd20, 5'd7}, 900, 901};
    mix_config = 8;
    config_registers = '{0, 1, 2, 3, 4, 5, 5};
    offsets = '{6'd0, 6'd1};
    pcs = '{16'h1111, 16'h2222, 16'h3333};
    run_traffic(1200, "configuration changes, receivers ready");
    rsp_ready_percent = 70;
    victim_ready_percent = 80;
    run_traffic(1000, "configuration changes, backpressure");
    mix_config = 0;
    void'(push_config(8, 0, 0));
    void'(push_config(9, 0, 0));
    drain();
    test_skip_clear();
  endtask

  // Counter clear of SAMPLE_SKIPS
  task automatic test_skip_clear();
    int set = {6'd11, 5'd0};
    bit [43:0] a = {line_of(set, 0), 6'd2};
    bit [43:0] b = {line_of(set, 1), 6'd2};
    int burst [$];
    int s0, s1, s2, s3;
    int skips_start;
    rsp_ready_percent = 100;
    victim_ready_percent = 100;
    void'(push_config(4, 32'hf));
    void'(push_config(5, 32'd0));

    // Set the bypass threshold above any sum, so that the random thresholds left by the traffic before cannot
    // bypass the fills of the two lines.
    void'(push_config(0, 32'd255));
    install('{a[43:6], b[43:6]}, ST_SHARED_CLEAN);
    void'(push_counter(8, 1));
    drain();

    // read and clear after nine reads of one row two cycles apart, of which six are skipped
    for (int k = 0; k < 9; k++) begin
      burst.push_back(push_request(k % 2 == 1 ? OP_READ_UNIQUE : OP_READ, k % 3 == 2 ? b : a, 16'h5150, k == 0 ? 8 : 2));
    end
    s0 = push_counter(8, 1);
    s1 = push_counter(8, 0);
    drain();
    foreach (burst[k]) begin
      expect_step(burst[k], step_result[burst[k]].sampled && step_result[burst[k]].skipped == (k % 3 != 0),
                  "two of every three reads of one row skipped");
    end
    expect_value(s0, 32'd6, "SAMPLE_SKIPS after six skips");
    expect_value(s1, 32'd0, "SAMPLE_SKIPS after its clear");

    // a read without the write flag keeps the count, and a write of all ones clears it
    void'(push_request(OP_READ, a, 16'h5150, 8));
    void'(push_request(OP_READ, a, 16'h5150));
    s0 = push_config(8, 32'hffff_ffff, 1'b0);
    s1 = push_config(8, 32'hffff_ffff, 1'b0);
    s2 = push_config(8, 32'hffff_ffff, 1'b1);
    s3 = push_counter(8, 0);
    drain();
    expect_value(s0, 32'd1, "SAMPLE_SKIPS read without the write flag");
    expect_value(s1, 32'd1, "SAMPLE_SKIPS read again without the write flag");
    expect_value(s2, 32'd1, "SAMPLE_SKIPS written with all ones");
    expect_value(s3, 32'd0, "SAMPLE_SKIPS after a write of all ones");
    progress("SAMPLE_SKIPS read and cleared");

    // skips two and four cycles before the clear, and eight cycles after it
    for (int distance = 2; distance <= 4; distance += 2) begin
      int skip_before, access_after, skip_after;
      void'(push_request(OP_READ, a, 16'h5150, 8));
      skip_before = push_request(OP_READ_UNIQUE, b, 16'h5150);
      if (distance == 4) void'(push_request(OP_WRITEBACK, {line_of(set + 1, 0), 6'd0}, 16'h5150));
      s0 = push_counter(8, 1);
      access_after = push_request(OP_READ, a, 16'h5150);
      skip_after = push_request(OP_READ_UNIQUE, b, 16'h5150);
      s1 = push_counter(8, 0);
      s2 = push_counter(8, 1);
      drain();
      note_step(skip_before, "skip before the CONFIG");
      note_step(s0, "clearing CONFIG");
      note_step(skip_after, "skip after the CONFIG");
      expect_distance(skip_before, s0, distance, "skipped read before the CONFIG");
      expect_distance(s0, access_after, 6, "first read after the CONFIG");
      expect_distance(access_after, skip_after, 2, "skipped read after the CONFIG");
      expect_step(skip_before, step_result[skip_before].skipped, "read before the CONFIG skipped");
      expect_step(access_after, step_result[access_after].sampled && !step_result[access_after].skipped,
                  "first read after the CONFIG reaches the sampler");
      expect_step(skip_after, step_result[skip_after].skipped, "read after the CONFIG skipped");
      expect_value(s0, 32'd1, $sformatf("SAMPLE_SKIPS with a skip %0d cycles before the CONFIG", distance));
      expect_value(s1, 32'd1, "SAMPLE_SKIPS with a skip eight cycles after its clear");
      expect_value(s2, 32'd1, "SAMPLE_SKIPS read again and cleared");
    end
    progress("SAMPLE_SKIPS cleared in CONFIG order");

    // saturate the count with 99,000 reads of one row, which give 66,000 skips
    skips_start = n_skips;
    edge_limit += 240000;
    for (int chunk = 0; chunk < 33; chunk++) begin
      for (int k = 0; k < 3000; k++) void'(push_request(OP_READ, a, 16'h5151, k == 0 ? 8 : 2));
      drain(8000);
      forget_steps();
      if (chunk % 8 == 7) $display("[%0d] SAMPLE_SKIPS saturation: %0d skips", edge_count, n_skips - skips_start);
    end
    s0 = push_counter(8, 0);
    s1 = push_counter(8, 1);
    void'(push_request(OP_READ, a, 16'h5151));
    void'(push_request(OP_READ, a, 16'h5151));
    s2 = push_counter(8, 0);
    drain();
    if (n_skips - skips_start < 65600) fail($sformatf("bench: only %0d skips for saturation", n_skips - skips_start));
    expect_value(s0, 32'h0000_ffff, "saturated SAMPLE_SKIPS");
    expect_value(s1, 32'h0000_ffff, "saturated SAMPLE_SKIPS read and cleared");
    expect_value(s2, 32'd1, "SAMPLE_SKIPS counting again after the clear of a saturated count");
    progress("SAMPLE_SKIPS saturated and cleared");

    // random clears among injections and sample-select writes in mid-traffic
    hot_sets = '{set, {6'd12, 5'd7}, {6'd13, 5'd0}, 1600};
    config_registers = '{5, 6, 7, 8, 8, 9, 9};
    mix_config = 8;
    run_traffic(1000, "counter clears in mid-traffic");
    mix_config = 0;
    void'(push_config(7, 32'd0));
    void'(push_counter(8, 0));
    void'(push_counter(9, 0));
    drain();
  endtask

  task automatic test_train();
    int sampled = {6'd5, 5'd0};
    int plain = 1234;
    bit [43:0] a;
    bit [43:0] b;
    index_set_t index;
    int s [$];
    default_pools(2, 8);
    void'(push_config(3, 32'd255));

    // one line trained down by sampler hits; plain-set requests with the same PC read the trained rows
    a = {line_of(sampled, 0), 6'd4};
    b = {line_of(plain, 0), 6'd4};
    fill_state_override[a[43:6]] = ST_SHARED_CLEAN;
    void'(push_request(OP_READ, a, 16'h4321));
    drain();
    for (int round = 0; round < 3; round++) begin
      s.push_back(push_request(OP_READ, a, 16'h4321, 6));
      s.push_back(push_request(OP_WRITEBACK, b, 16'h4321, 2));
      s.push_back(push_request(OP_WRITEBACK, {b[43:3], 3'd5}, 16'h4321, 2));
      s.push_back(push_request(OP_WRITEBACK, b, 16'h4321, 2));
      s.push_back(push_request(OP_WRITEBACK, b, 16'h4321, 2));
      s.push_back(push_request(OP_INVALIDATE, b, 16'h4321, 2));
    end
    drain();
    expect_step(s[0], step_result[s[0]].trained, "sampler hit trains down");
    expect_step(s[3], step_result[s[3]].sum < step_result[s[1]].sum, "training visible six cycles later");
    expect_step(s[9], step_result[s[9]].sum < step_result[s[7]].sum, "second training visible six cycles later");
    expect_step(s[7], step_result[s[7]].sum == step_result[s[4]].sum, "no training between rounds");

    // the skip rule: accesses of one row at 2, 4 and 6 cycles
    for (int k = 0; k < 4; k++) s.push_back(push_request(OP_READ, a, 16'h4321, 2));
    s.push_back(push_request(OP_READ, a, 16'h4321, 6));
    void'(push_config(8, 0, 0));
    drain();
    expect_step(s[19], step_result[s[19]].skipped, "access two cycles after skipped");

    // two lines of one sampler row whose partial tags differ in one bit, for each bit
    begin
      bit [43:0] first [15];
      bit [43:0] second [15];
      int second_access [15];
      int reuse [15];
      for (int b = 0; b < 15; b++) begin
        bit [26:0] line_tag = 27'(32'h0123_4567 + 32'(b) * 32'h0000_1111);
        first[b] = make_address({6'(40 + b), 5'd0}, line_tag, 6'd4);
        second[b] = make_address({6'(40 + b), 5'd0}, line_tag ^ (27'd1 << b), 6'd4);
        if ((partial_tag(first[b]) ^ partial_tag(second[b])) != 15'd1 << b) fail("bench: partial tags differ in more than one bit");
      end
      for (int b = 0; b < 15; b++) void'(push_request(OP_READ, first[b], 16'h4321));
      for (int b = 0; b < 15; b++) second_access[b] = push_request(OP_READ, second[b], 16'h4321);
      drain();
      for (int b = 0; b < 15; b++) reuse[b] = push_request(OP_READ, first[b], 16'h4321);
      for (int b = 0; b < 15; b++) void'(push_request(OP_WRITEBACK, first[b], 16'h4321));
      drain();
      for (int b = 0; b < 15; b++) begin
        expect_step(second_access[b], step_result[second_access[b]].sampled && !step_result[second_access[b]].skipped &&
                    !step_result[second_access[b]].trained, "partial tag one bit away is a sampler miss");
        expect_step(reuse[b], step_result[reuse[b]].trained, "first line still hits its own entry");
      end
    end

    // saturate down with repeated hits, then up with evictions in one row
    for (int k = 0; k < 36; k++) void'(push_request(OP_READ, a, 16'h4321, 6));
    void'(push_request(OP_WRITEBACK, b, 16'h4321, 2));
    drain();
    model.apply_training(edge_count);
    index = feature_index(16'h4321, a);
    if (model.weight_of(0, index[0]) != -32) fail("bench: weight did not reach -32");
    for (int round = 0; round < 5; round++) begin
      for (int k = 0; k < 9; k++) begin
        void'(push_request(OP_READ, {line_of(sampled, 10 + k), 6'd4}, 16'h4321, 6));
        void'(push_request(OP_WRITEBACK, b, 16'h4321, 2));
      end
      drain();
    end
    void'(push_request(OP_INVALIDATE, {line_of(sampled, 10), 6'd4}, 16'h4321));
    for (int k = 0; k < 9; k++) void'(push_request(OP_READ, {line_of(sampled, 40 + k), 6'd4}, 16'h4321, 6));
    drain();
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 9; k++) void'(push_request(OP_READ, {line_of(sampled, 40 + k), 6'd4}, 16'h4321, 6));
      drain();
    end
    model.apply_training(edge_count);
    $display("table 0 weight for PC 4321: %0d", model.weight_of(0, index[0]));
    if (model.weight_of(0, index[0]) != 31) fail("bench: weight did not reach 31");

    // random demand traffic over sampled sets with few PCs
    void'(push_config(3, 32'd20));
    void'(push_config(1, 32'(9'(-4))));
    void'(push_config(2, 32'(9'(-6))));
    void'(push_config(0, 32'(9'(12))));
    hot_sets = '{sampled, {6'd6, 5'd0}, {6'd7, 5'd0}, plain};
    pcs = '{16'h4321, 16'h0f0f, 16'h5a5a};
    offsets = '{6'd4, 6'd5, 6'd12};
    mix_read = 60;
    mix_read_unique = 25;
    mix_writeback = 10;
    mix_invalidate = 5;
    present_percent = 50;
    run_traffic(1600, "training traffic");
    void'(push_config(8, 0, 0));
    drain();
  endtask

  // Legal forms of the protocol models' counterexamples
  task automatic test_model_cases();
    int set_a = 610;
    int set_b = 611;
    int sampled = {6'd9, 5'd0};
    int plain = 1333;
    int s0, s1, s2, s3, s4;
    bit [37:0] lines [$];
    default_pools(2, 8);

    // READ_UNIQUE misses, the INVALIDATE of its line is held until the fill is accepted, then hits
    auto_fill = 0;
    for (int k = 0; k < 6; k++) begin
      bit [37:0] line = line_of(set_a, k);
      bit dirty = k % 2 == 1;
      int gap = 2 + 2 * (k / 2);
      fill_state_override[line] = dirty ? ST_EXCLUSIVE_DIRTY : ST_EXCLUSIVE_CLEAN;
      s0 = push_request(OP_READ_UNIQUE, {line, 6'd0}, 16'h0a00);
      drain();
      s1 = push_fill(take_held_fill(line));
      s2 = push_request(OP_INVALIDATE, {line, 6'd0}, 16'h0a01, gap);
      s3 = push_request(OP_WRITEBACK, {line, 6'd0}, 16'h0a02, 2);
      drain();
      note_step(s2, $sformatf("INVALIDATE %0d cycles after the fill", gap));
      expect_step(s0, !step_result[s0].hit, "READ_UNIQUE misses");
      expect_step(s1, step_result[s1].installed, "fill installs the line");
      expect_distance(s1, s2, gap, "INVALIDATE accepted after the fill");
      expect_step(s2, step_result[s2].hit && step_result[s2].way == step_result[s1].way &&
                  step_result[s2].victims == int'(dirty) && step_result[s2].commands == int'(dirty),
                  dirty ? "INVALIDATE removes the dirty line with a victim record" : "INVALIDATE removes the clean line");
      if (dirty)
        expect_step(s2, step_result[s2].victim0[46:45] == CAUSE_INVALIDATE && step_result[s2].command0[1:0] == CMD_READ_VICTIM,
                    "cause 1 record and READ_VICTIM");
      expect_step(s3, !step_result[s3].hit, "no copy of the line survives the INVALIDATE");
    end
    progress("READ_UNIQUE miss, then INVALIDATE");

    // READ misses, the WRITEBACK of its line is held until the fill is accepted, then hits
    for (int k = 0; k < 3; k++) begin
      bit [37:0] line = line_of(set_b, k);
      int gap = 2 + 2 * k;
      fill_state_override[line] = ST_SHARED_CLEAN;
      s0 = push_request(OP_READ, {line, 6'd0}, 16'h0b00);
      drain();
      s1 = push_fill(take_held_fill(line));
      s2 = push_request(OP_WRITEBACK, {line, 6'd0}, 16'h0b01, gap);
      s3 = push_request(OP_READ, {line, 6'd0}, 16'h0b02, 2);
      drain();
      expect_step(s0, !step_result[s0].hit, "READ misses");
      expect_distance(s1, s2, gap, "WRITEBACK accepted after the fill");
      expect_step(s2, step_result[s2].hit && step_result[s2].commands == 1 &&
                  step_result[s2].command0[1:0] == CMD_WRITE_BACK && int'(step_result[s2].command0[5:2]) == step_result[s1].way,
                  "WRITEBACK hits the filled way and sends WRITE_BACK");
      expect_step(s3, step_result[s3].hit && step_result[s3].response[18:16] == ST_SHARED_DIRTY,
                  "line held as SHARED_DIRTY");
    end
    progress("READ miss, then WRITEBACK");

    // a fill evicts dirty L with victim_ready low; a read of L two or four cycles later waits for the record
    for (int round = 0; round < 2; round++) begin
      int set = 1100 + round;
      bit [37:0] victim;
      lines.delete();
      for (int k = 0; k < WAYS; k++) lines.push_back(line_of(set, k));
      install(lines, ST_SHARED_CLEAN);
      victim = next_victim(set);
      void'(push_request(OP_WRITEBACK, {victim, 6'd0}, 16'h0c00));
      auto_fill = 0;
      void'(hold_miss(line_of(set, WAYS), ST_SHARED_CLEAN, 16'h0c01));
      drain();
      auto_fill = 1;
      victim_ready_low = 1;
      s0 = push_fill(take_held_fill(line_of(set, WAYS)));
      s1 = push_request(round == 0 ? OP_READ : OP_READ_UNIQUE, {victim, 6'd0}, 16'h0c02, 2 + 2 * round);
      s2 = push_request(OP_WRITEBACK, {line_of(set_b, 20 + round), 6'd0}, 16'h0c03, 2);
      wait_edges(40);
      victim_ready_low = 0;
      drain();
      note_step(s1, "read of the evicted line");
      expect_distance(s0, s1, 2 + 2 * round, "read accepted before the record is loaded");
      expect_step(s0, step_result[s0].victims == 1 && step_result[s0].victim0[37:0] == victim &&
                  step_result[s0].victim0[40] && step_result[s0].commands == 2, "fill evicts the dirty line");
      expect_step(s1, !step_result[s1].hit && held_behind(s1, s0), "read answered only after the record was taken");
      expect_step(s2, held_behind(s2, s0), "later response waits behind the held one");
    end
    progress("read of a line whose record is queued");

    // training and a prediction of one weight row at the edge of the training write
    begin
      bit [15:0] pc = 16'h6a5c;
      bit [43:0] a = {line_of(sampled, 0), 6'd8};
      bit [43:0] p = {line_of(sampled, 0), 6'd13};
      bit [43:0] b = {line_of(sampled, 1), 6'd13};
      bit [43:0] q = {line_of(plain, 0), 6'd13};
      index_set_t index_a = feature_index(pc, a);
      index_set_t index_p = feature_index(pc, p);
      index_set_t index_b = feature_index(pc, b);
      index_set_t index_q = feature_index(pc, q);
      int shared_p = 0;
      int shared_q = 0;
      int t0, t1, p4, p6, p8, q4, q6;
      for (int k = 0; k < 6; k++) begin
        if (index_p[k] == index_a[k]) shared_p++;
        if (index_q[k] == index_a[k]) shared_q++;
      end
      if (index_p[3][9:3] != index_a[3][9:3] || index_p[3] == index_a[3] || index_b[3] != index_p[3] ||
          index_q[3] != index_p[3] || shared_p == 0 || shared_q == 0)
        fail("bench: addresses do not share the weight rows as intended");

      // install both lines in the sampler, then train the neighbouring slot three times
      fill_state_override[a[43:6]] = ST_SHARED_CLEAN;
      fill_state_override[b[43:6]] = ST_SHARED_CLEAN;
      void'(push_request(OP_READ, a, pc));
      drain();
      void'(push_request(OP_READ, b, pc, 6));
      drain();
      for (int k = 0; k < 3; k++) void'(push_request(OP_READ, b, pc, 6));
      drain();
      model.apply_training(edge_count);
      $display("  table 3 slot of the prediction holds %0d, slot of the training %0d", model.weight_of(3, index_p[3]),
               model.weight_of(3, index_a[3]));

      // sampler hit trains the row; predictions at +4, +6 and +8
      t0 = push_request(OP_READ, a, pc, 6);
      void'(push_request(OP_WRITEBACK, {line_of(set_b, 30), 6'd0}, 16'h0d00, 2));
      p4 = push_request(OP_WRITEBACK, p, pc, 2);
      p6 = push_request(OP_WRITEBACK, p, pc, 2);
      p8 = push_request(OP_WRITEBACK, p, pc, 2);
      drain();
      expect_distance(t0, p6, 6, "prediction at the training write");
      expect_step(t0, step_result[t0].trained, "sampler hit trains");
      expect_step(p6, step_result[p6].sum == step_result[p4].sum - shared_p,
                  $sformatf("prediction at +6 sees the training in %0d tables and the old neighbouring slot", shared_p));
      expect_step(p8, step_result[p8].sum == step_result[p6].sum, "prediction at +8 reads the written row");

      // the same from a request of a set that is not sampled
      t1 = push_request(OP_READ, a, pc, 6);
      q4 = push_request(OP_WRITEBACK, q, pc, 4);
      q6 = push_request(OP_READ, q, pc, 2);
      drain();
      expect_distance(t1, q6, 6, "prediction at the training write");
      expect_step(t1, step_result[t1].trained, "sampler hit trains");
      expect_step(q6, step_result[q6].sum == step_result[q4].sum - shared_q, "plain-set prediction at +6 sees the training");
      model.apply_training(edge_count);
      $display("  sums: %0d %0d %0d, then %0d %0d", step_result[p4].sum, step_result[p6].sum, step_result[p8].sum,
               step_result[q4].sum, step_result[q6].sum);
    end
    progress("training at the prediction edge");
  endtask

  task automatic test_random();
    default_pools(8, 28);
    wide_sets = 1;
    mix_config = 2;
    mix_reserved = 2;
    config_registers = '{0, 1, 2, 3, 4, 5};
    fill_delay_max = 12;
    rsp_ready_percent = 65;
    victim_ready_percent = 55;
    run_traffic(2500, "random, backpressure");
    rsp_ready_percent = 95;
    victim_ready_percent = 30;
    run_traffic(1500, "random, victim stalls");
    rsp_ready_percent = 100;
    victim_ready_percent = 100;
    void'(push_config(8, 0, 0));
    void'(push_config(9, 0, 0));
    drain();
  endtask

  // Stimulus that breaks the mesh stop's rules, to show the checks firing
  task automatic test_selftest();
    default_pools(2, 8);
    if (selftest == "id") begin
      void'(push_step(1'b0, make_flit(OP_READ, {line_of(5, 0), 6'd0}, 16'h1), 2, 9));
      void'(push_step(1'b0, make_flit(OP_READ, {line_of(5, 1), 6'd0}, 16'h1), 2, 9));
    end else if (selftest == "order") begin
      void'(push_request(OP_READ, {line_of(5, 0), 6'd0}, 16'h1));
      void'(push_request(OP_INVALIDATE, {line_of(5, 0), 6'd0}, 16'h1));
    end else if (selftest == "order_fill") begin
      auto_fill = 0;
      void'(push_request(OP_READ, {line_of(5, 0), 6'd0}, 16'h1));
      drain();
      void'(push_request(OP_INVALIDATE, {line_of(5, 0), 6'd0}, 16'h1));
      auto_fill = 1;
    end
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Run control

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    progress("end");
    $display("summary: test=%s seed=%0d edges=%0d resets=%0d configs=%0d dead=%0d bypass=%0d both_waiting=%0d turn_after_one=%0d offers=%0d no_room=%0d failures=%0d",
             test_name, seed, edge_count, resets_done, n_configs, n_dead, n_bypass, n_both_waiting, n_turn_from_one,
             n_offers, n_no_room, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk) edge_count <= edge_count + 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("selftest=%s", selftest));
    if (selftest == "room") queue_places--;
    if (selftest == "offer") queue_places++;
    rng_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    if (rng_state == 0) rng_state = 64'h1;
    for (int id = 0; id < 128; id++) begin
      id_busy[id] = 0;
      check_inflight[id] = 0;
      check_miss[id] = 0;
      id_flit[id] = '0;
      check_miss_line[id] = '0;
    end
    model = new();
    rst_n = 1'b0;
    reset_left = 5;
    $display("llc_tag bench: test=%s seed=%0d period=%0.3f ns", test_name, seed, period_ns);

    // a request waits through the first sweep
    wait (edge_count >= 3);
    first_access_pending = 1;
    void'(push_request(OP_READ, {line_of(42, 0), 6'd0}, 16'h00aa));
    wait_sweep();
    drain();
    if (selftest == "id" || selftest == "order" || selftest == "order_fill") test_selftest();
    else if (test_name == "workload") test_workload();
    else if (test_name == "reset_mid") test_reset_mid();
    else if (test_name == "reset_edge") test_reset_edge();
    else if (test_name == "forward") test_forward();
    else if (test_name == "errors") test_errors();
    else if (test_name == "victim_hold") test_victim_hold();
    else if (test_name == "opcodes") test_opcodes();
    else if (test_name == "contend") test_contend();
    else if (test_name == "config") test_config();
    else if (test_name == "train") test_train();
    else if (test_name == "random") test_random();
    else if (test_name == "model_cases") test_model_cases();
    else if (test_name == "fill_rate") test_fill_rate();
    else fail($sformatf("unknown test %s", test_name));
    drain();
    finish_run();
  end

  // clock
  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", half)) half = 1.0;
    half = half / 2.0;
    forever #(half) clk = ~clk;
  end

  // drive half a cycle ahead, sample a quarter cycle before the edge
  initial begin
    forever begin
      @(negedge clk);
      drive_inputs();
      #(period_ns / 4.0);
      evaluate(edge_count + 1);
    end
  end

  // watchdog
  initial begin
    @(negedge clk);
    wait (edge_count >= edge_limit);
    fail($sformatf("watchdog: run exceeded %0d cycles", edge_limit));
    finish_run();
  end

endmodule
