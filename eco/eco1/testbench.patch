--- a/tb/llc_tag_model.sv
+++ b/tb/llc_tag_model.sv
@@ -222,6 +222,12 @@
         4'd5: sample_select = value[4:0];
         4'd6: inject_low = value;
         4'd7: inject_high = value[12:0] & 13'h1f7f;
+        // a write clears a counter, whatever the data
+        4'd8: sample_skips = '0;
+        4'd9: begin
+          corrected_count = '0;
+          uncorrectable_count = '0;
+        end
         default: ;
       endcase
     endfunction
--- a/tb/llc_tag_tb.sv
+++ b/tb/llc_tag_tb.sv
@@ -179,6 +179,8 @@
   bit     sweep_waiting = 1'b0;
   bit     outputs_trusted = 1'b0;
   int     resets_done = 0;
+  int     reset_step = -1;
+  int     reset_delay = 0;
   longint first_offer_edge = NEVER;
   bit     first_access_pending = 1'b0;
   int     discarded = 0;
@@ -268,6 +270,7 @@
   endfunction
 
   function automatic string describe_response(bit [63:0] r);
+    if (r[10:7] == OP_CONFIG) return $sformatf("id=%0d op=%0d value=%h low=%h", r[6:0], r[10:7], r[63:32], r[31:11]);
     return $sformatf("id=%0d op=%0d hit=%0d way=%0d state=%0d byp=%0d age=%0d dead=%0d sum=%0d corr=%0d unc=%0d poison=%h set=%h bad=%0d top=%h",
                      r[6:0], r[10:7], r[11], r[15:12], r[18:16], r[19], r[21:20], r[22], $signed(r[31:23]),
                      r[32], r[33], r[47:34], r[58:48], r[59], r[63:60]);
@@ -562,6 +565,17 @@
         reset_request = 0;
       end
     end
+
+    // reset a set number of edges after a directed step is accepted, or at its accepting edge
+    if (reset_step >= 0) begin
+      bit go = reset_delay == 0 ? req_from_seq && req_step == reset_step && req_valid && req_ready :
+               step_edge.exists(reset_step) && step_edge[reset_step] + longint'(reset_delay) == next_edge;
+      if (go) begin
+        rst_n = 1'b0;
+        reset_left = reset_length;
+        reset_step = -1;
+      end
+    end
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1024,6 +1038,25 @@
     $display("[%0d] reset %0d requested, %0d edges low", edge_count, resets_done, length);
   endtask
 
+  // Reset a given number of edges after a directed step is accepted
+  task automatic reset_after(int step, int delay, int length);
+    int waited = 0;
+    reset_length = length;
+    reset_delay = delay;
+    reset_step = step;
+    while (reset_step >= 0 && waited < 400) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (reset_step >= 0) begin
+      fail($sformatf("bench: step %0d not accepted for a reset %0d edges later", step, delay));
+      reset_step = -1;
+      return;
+    end
+    resets_done++;
+    $display("[%0d] reset %0d at E%0d of step %0d, %0d edges low", edge_count, resets_done, delay, step, length);
+  endtask
+
   function automatic void progress(string phase);
     $display("[%0d] %s: requests %0d fills %0d responses %0d victims %0d commands %0d hits %0d misses %0d skips %0d trainings %0d",
              edge_count, phase, n_requests, n_fills, n_responses, n_victims, n_commands, n_hits, n_misses, n_skips,
@@ -1242,6 +1275,56 @@
     expect_step(s, !step_result[s].hit, "read of the line whose fill was discarded");
     run_traffic(600, "after reset");
     drain();
+    test_reset_clear();
+  endtask
+
+  // Reset with a counter clear in flight, at each distance from the CONFIG's acceptance
+  task automatic test_reset_clear();
+    int sampled = {6'd21, 5'd0};
+    int planted = 1850;
+    edge_limit += 40000;
+    for (int delay = 0; delay < 8; delay++) begin
+      int number = delay % 2 == 0 ? 9 : 8;
+      int discards = discarded;
+      int skipped, found, clearing, s0, s1, s2;
+      void'(push_counter(8, 1));
+      void'(push_counter(9, 1));
+      plant_error(planted, 1'b0);
+      drain();
+
+      // a skip and a corrected error just before the CONFIG, all lost with it
+      auto_fill = 0;
+      void'(push_request(OP_READ, {line_of(sampled, 2 * delay), 6'd0}, 16'h0f00, 8));
+      skipped = push_request(OP_READ, {line_of(sampled, 2 * delay + 1), 6'd0}, 16'h0f00);
+      found = push_error_read(planted, 1'b0);
+      clearing = push_counter(number, 1);
+      reset_after(clearing, delay, 1 + delay % 3);
+      auto_fill = 1;
+      first_access_pending = 1;
+      wait_sweep();
+      drain();
+      if (delay == 0) begin
+        if (discarded != discards + 1 || step_edge.exists(clearing)) fail("bench: clearing CONFIG not taken at R0");
+      end else if (!step_edge.exists(clearing) || reset_r0 - step_edge[clearing] != delay) begin
+        fail($sformatf("bench: reset not at E%0d of the clearing CONFIG", delay));
+      end else begin
+        expect_value(clearing, 32'd1, $sformatf("register %0d with one event, reset %0d edges after its clear", number, delay));
+      end
+      expect_step(skipped, step_result[skipped].skipped, "read before the CONFIG skipped");
+      expect_step(found, step_result[found].corrected == 1, "error found before the CONFIG");
+
+      // both counters read zero after the sweep and count again from zero
+      s0 = push_counter(8, 0);
+      s1 = push_counter(9, 0);
+      void'(push_request(OP_READ, {line_of(sampled, 40), 6'd0}, 16'h0f01));
+      void'(push_request(OP_READ, {line_of(sampled, 41), 6'd0}, 16'h0f01));
+      s2 = push_counter(8, 1);
+      drain();
+      expect_value(s0, 32'd0, $sformatf("SAMPLE_SKIPS after a reset at E%0d of a clear", delay));
+      expect_value(s1, 32'd0, $sformatf("ERROR_COUNTS after a reset at E%0d of a clear", delay));
+      expect_value(s2, 32'd1, "SAMPLE_SKIPS counting from zero after the reset");
+    end
+    progress("resets with a counter clear in flight");
   endtask
 
   task automatic test_forward();
@@ -1382,11 +1465,44 @@
   endfunction
 
   // Send a fill that no miss asked for, under an ID that no transaction holds
-  function automatic int push_lone_fill(bit [37:0] line, bit [2:0] state);
+  function automatic int push_lone_fill(bit [37:0] line, bit [2:0] state, int gap = 2);
     int id = allocate_id();
     id_busy[id] = 1;
     id_flit[id] = {36'd0, line, 6'd0};
-    return push_fill(make_fill(line, state, id, 1'b0, 2'd2), 2);
+    return push_fill(make_fill(line, state, id, 1'b0, 2'd2), gap);
+  endfunction
+
+  // Read a counter through a CONFIG, with random write data when it clears
+  function automatic int push_counter(int number, bit clear, int gap = 2);
+    return push_config(number, clear ? rand32() : 32'd0, clear, gap);
+  endfunction
+
+  // Check the register value that a CONFIG step returned
+  function automatic void expect_value(int step, bit [31:0] value, string what);
+    if (!step_result.exists(step)) fail($sformatf("bench: step %0d (%s) was never accepted", step, what));
+    else if (step_result[step].response[63:32] != value)
+      fail($sformatf("bench: %s returned %h, expected %h", what, step_result[step].response[63:32], value));
+  endfunction
+
+  // Plant an error in way 0 of an empty set by a fill that no miss asked for
+  function automatic void plant_error(int set, bit uncorrectable);
+    arm_injection(0, uncorrectable ? 32'h0000_0104 : 32'h0000_0004);
+    void'(push_lone_fill(line_of(set, 0), ST_SHARED_CLEAN));
+  endfunction
+
+  // Read a set with a planted error from the macros, by a missing INVALIDATE or by a fill. A fill is
+  // presented one edge after the last acceptance, because its port is offered only when it was seen waiting.
+  function automatic int push_error_read(int set, bit as_fill);
+    if (as_fill) return push_lone_fill(line_of(set, 1), ST_SHARED_CLEAN, 1);
+    return push_request(OP_INVALIDATE, {line_of(set, 9), 6'd0}, 16'h0e00);
+  endfunction
+
+  // Drop the records of directed steps that have been checked, to keep long loops small
+  function automatic void forget_steps();
+    step_result.delete();
+    step_edge.delete();
+    step_response_edge.delete();
+    step_victim_edge.delete();
   endfunction
 
   task automatic test_errors();
@@ -1716,6 +1832,144 @@
     $display("injections %0d, planted errors read from the macros %0d, corrected ways %0d, poisoned ways %0d",
              model.injections, model.macro_faults, n_corrected, n_poisoned);
     if (model.unspecified_faults != 0) fail("bench: a mask of unspecified outcome was read");
+    test_error_clear();
+  endtask
+
+  // Counter clear of ERROR_COUNTS
+  task automatic test_error_clear();
+    int base = 1810;
+    int sampled = {6'd50, 5'd0};
+    bit [43:0] a = {line_of(sampled, 0), 6'd1};
+    int reads [$];
+    int s0, s1, s2;
+    int saturated = base + 30;
+    int errors_start;
+    rsp_ready_percent = 100;
+    victim_ready_percent = 100;
+    void'(push_config(4, 32'hf));
+    void'(push_config(5, 32'd0));
+    void'(push_counter(9, 1));
+    drain();
+
+    // read and clear three corrected and two poisoned ways, each in its own set
+    for (int k = 0; k < 5; k++) plant_error(base + k, k >= 3);
+    drain();
+    for (int k = 0; k < 5; k++) reads.push_back(push_error_read(base + k, 1'b0));
+    s0 = push_counter(9, 1);
+    s1 = push_counter(9, 0);
+    drain();
+    foreach (reads[k]) begin
+      expect_step(reads[k], step_result[reads[k]].from_macro &&
+                  (k >= 3 ? step_result[reads[k]].poisoned == 14'h1 : step_result[reads[k]].corrected == 1),
+                  "planted error read from the macro");
+    end
+    expect_value(s0, {16'd2, 16'd3}, "ERROR_COUNTS after three corrected and two poisoned ways");
+    expect_value(s1, 32'd0, "ERROR_COUNTS after its clear");
+    progress("ERROR_COUNTS read and cleared");
+
+    // errors found two and four cycles before the clear, and six and eight after it, by requests and then fills
+    for (int round = 0; round < 2; round++) begin
+      int first = base + 10 + 4 * round;
+      int found [4];
+      for (int k = 0; k < 4; k++) plant_error(first + k, k % 2 == 1);
+      drain();
+      found[0] = push_error_read(first, 1'b0);
+      found[1] = push_error_read(first + 1, round == 1);
+      s0 = push_counter(9, 1);
+      found[2] = push_error_read(first + 2, round == 1);
+      found[3] = push_error_read(first + 3, 1'b0);
+      s1 = push_counter(9, 0);
+      s2 = push_counter(9, 1);
+      drain();
+      note_step(found[1], "error found just before the CONFIG");
+      note_step(s0, "clearing CONFIG");
+      note_step(found[2], "error found just after the CONFIG");
+      expect_distance(found[0], found[1], 2, "errors found four and two cycles before the CONFIG");
+      expect_distance(found[1], s0, 2, "error found just before the CONFIG");
+      expect_distance(s0, found[2], 6, "error found just after the CONFIG");
+      expect_distance(found[2], found[3], 2, "errors found six and eight cycles after the CONFIG");
+      for (int k = 0; k < 4; k++) begin
+        expect_step(found[k], step_result[found[k]].from_macro &&
+                    (k % 2 == 1 ? step_result[found[k]].poisoned == 14'h1 : step_result[found[k]].corrected == 1),
+                    "planted error read from the macro");
+      end
+      expect_value(s0, {16'd1, 16'd1}, "ERROR_COUNTS with errors found just before the CONFIG");
+      expect_value(s1, {16'd1, 16'd1}, "ERROR_COUNTS with errors found just after its clear");
+      expect_value(s2, {16'd1, 16'd1}, "ERROR_COUNTS read again and cleared");
+    end
+    progress("ERROR_COUNTS cleared in CONFIG order");
+
+    // back-to-back CONFIGs with both counters holding counts: a clear of one counter keeps the other
+    install('{a[43:6]}, ST_SHARED_CLEAN);
+    for (int round = 0; round < 2; round++) begin
+      int c [5];
+      plant_error(base + 20 + 2 * round, 1'b0);
+      plant_error(base + 21 + 2 * round, 1'b1);
+      void'(push_counter(8, 1));
+      void'(push_counter(9, 1));
+      drain();
+      void'(push_error_read(base + 20 + 2 * round, 1'b0));
+      void'(push_error_read(base + 21 + 2 * round, 1'b0));
+      for (int k = 0; k < 3; k++) void'(push_request(OP_READ, a, 16'h0e01, k == 0 ? 8 : 2));
+      if (round == 0) begin
+        c[0] = push_counter(8, 0);
+        c[1] = push_counter(9, 1);
+        c[2] = push_counter(8, 1);
+        c[3] = push_counter(9, 0);
+        c[4] = push_config(8, 32'hffff_ffff, 1'b1);
+      end else begin
+        c[0] = push_counter(8, 1);
+        c[1] = push_counter(9, 0);
+        c[2] = push_config(9, 32'hffff_ffff, 1'b1);
+        c[3] = push_counter(9, 1);
+        c[4] = push_counter(8, 0);
+      end
+      drain();
+      for (int k = 1; k < 5; k++) expect_distance(c[k - 1], c[k], 6, "back-to-back CONFIGs");
+      if (round == 0) begin
+        expect_value(c[0], 32'd2, "SAMPLE_SKIPS read");
+        expect_value(c[1], {16'd1, 16'd1}, "ERROR_COUNTS read and cleared");
+        expect_value(c[2], 32'd2, "SAMPLE_SKIPS after the clear of ERROR_COUNTS");
+        expect_value(c[3], 32'd0, "ERROR_COUNTS after its clear");
+        expect_value(c[4], 32'd0, "SAMPLE_SKIPS after its clear");
+      end else begin
+        expect_value(c[0], 32'd2, "SAMPLE_SKIPS read and cleared");
+        expect_value(c[1], {16'd1, 16'd1}, "ERROR_COUNTS after the clear of SAMPLE_SKIPS");
+        expect_value(c[2], {16'd1, 16'd1}, "ERROR_COUNTS written with all ones");
+        expect_value(c[3], 32'd0, "ERROR_COUNTS after a write of all ones");
+        expect_value(c[4], 32'd0, "SAMPLE_SKIPS after its clear");
+      end
+    end
+    progress("back-to-back counter CONFIGs");
+
+    // Saturate the corrected count. Each INVALIDATE reads the set from the macro and corrects way 0, and its
+    // write-back takes the injection armed just before it, so every pass costs one CONFIG and one request.
+    void'(push_counter(9, 1));
+    void'(push_config(6, 32'h0000_2000));
+    void'(push_config(7, 32'h1000));
+    void'(push_lone_fill(line_of(saturated, 0), ST_SHARED_CLEAN));
+    drain();
+    errors_start = n_corrected;
+    edge_limit += 560000;
+    for (int chunk = 0; chunk < 32; chunk++) begin
+      for (int k = 0; k < 2050; k++) begin
+        void'(push_config(7, 32'h1000));
+        void'(push_request(OP_INVALIDATE, {line_of(saturated, 9), 6'd0}, 16'h0e02));
+      end
+      drain(20000);
+      forget_steps();
+      if (chunk % 8 == 7) $display("[%0d] corrected count saturation: %0d errors", edge_count, n_corrected - errors_start);
+    end
+    s0 = push_counter(9, 0);
+    s1 = push_counter(9, 1);
+    void'(push_request(OP_INVALIDATE, {line_of(saturated, 9), 6'd0}, 16'h0e02));
+    s2 = push_counter(9, 0);
+    drain();
+    if (n_corrected - errors_start < 65600) fail($sformatf("bench: only %0d corrected errors for saturation", n_corrected - errors_start));
+    expect_value(s0, 32'h0000_ffff, "ERROR_COUNTS with the corrected count saturated");
+    expect_value(s1, 32'h0000_ffff, "saturated ERROR_COUNTS read and cleared");
+    expect_value(s2, 32'h0000_0001, "ERROR_COUNTS counting again after the clear of a saturated count");
+    progress("corrected count saturated and cleared");
   endtask
 
   task automatic test_victim_hold();
@@ -1990,6 +2244,112 @@
     void'(push_config(8, 0, 0));
     void'(push_config(9, 0, 0));
     drain();
+    test_skip_clear();
+  endtask
+
+  // Counter clear of SAMPLE_SKIPS
+  task automatic test_skip_clear();
+    int set = {6'd11, 5'd0};
+    bit [43:0] a = {line_of(set, 0), 6'd2};
+    bit [43:0] b = {line_of(set, 1), 6'd2};
+    int burst [$];
+    int s0, s1, s2, s3;
+    int skips_start;
+    rsp_ready_percent = 100;
+    victim_ready_percent = 100;
+    void'(push_config(4, 32'hf));
+    void'(push_config(5, 32'd0));
+    install('{a[43:6], b[43:6]}, ST_SHARED_CLEAN);
+    void'(push_counter(8, 1));
+    drain();
+
+    // read and clear after nine reads of one row two cycles apart, of which six are skipped
+    for (int k = 0; k < 9; k++) begin
+      burst.push_back(push_request(k % 2 == 1 ? OP_READ_UNIQUE : OP_READ, k % 3 == 2 ? b : a, 16'h5150, k == 0 ? 8 : 2));
+    end
+    s0 = push_counter(8, 1);
+    s1 = push_counter(8, 0);
+    drain();
+    foreach (burst[k]) begin
+      expect_step(burst[k], step_result[burst[k]].sampled && step_result[burst[k]].skipped == (k % 3 != 0),
+                  "two of every three reads of one row skipped");
+    end
+    expect_value(s0, 32'd6, "SAMPLE_SKIPS after six skips");
+    expect_value(s1, 32'd0, "SAMPLE_SKIPS after its clear");
+
+    // a read without the write flag keeps the count, and a write of all ones clears it
+    void'(push_request(OP_READ, a, 16'h5150, 8));
+    void'(push_request(OP_READ, a, 16'h5150));
+    s0 = push_config(8, 32'hffff_ffff, 1'b0);
+    s1 = push_config(8, 32'hffff_ffff, 1'b0);
+    s2 = push_config(8, 32'hffff_ffff, 1'b1);
+    s3 = push_counter(8, 0);
+    drain();
+    expect_value(s0, 32'd1, "SAMPLE_SKIPS read without the write flag");
+    expect_value(s1, 32'd1, "SAMPLE_SKIPS read again without the write flag");
+    expect_value(s2, 32'd1, "SAMPLE_SKIPS written with all ones");
+    expect_value(s3, 32'd0, "SAMPLE_SKIPS after a write of all ones");
+    progress("SAMPLE_SKIPS read and cleared");
+
+    // skips two and four cycles before the clear, and eight cycles after it
+    for (int distance = 2; distance <= 4; distance += 2) begin
+      int skip_before, access_after, skip_after;
+      void'(push_request(OP_READ, a, 16'h5150, 8));
+      skip_before = push_request(OP_READ_UNIQUE, b, 16'h5150);
+      if (distance == 4) void'(push_request(OP_WRITEBACK, {line_of(set + 1, 0), 6'd0}, 16'h5150));
+      s0 = push_counter(8, 1);
+      access_after = push_request(OP_READ, a, 16'h5150);
+      skip_after = push_request(OP_READ_UNIQUE, b, 16'h5150);
+      s1 = push_counter(8, 0);
+      s2 = push_counter(8, 1);
+      drain();
+      note_step(skip_before, "skip before the CONFIG");
+      note_step(s0, "clearing CONFIG");
+      note_step(skip_after, "skip after the CONFIG");
+      expect_distance(skip_before, s0, distance, "skipped read before the CONFIG");
+      expect_distance(s0, access_after, 6, "first read after the CONFIG");
+      expect_distance(access_after, skip_after, 2, "skipped read after the CONFIG");
+      expect_step(skip_before, step_result[skip_before].skipped, "read before the CONFIG skipped");
+      expect_step(access_after, step_result[access_after].sampled && !step_result[access_after].skipped,
+                  "first read after the CONFIG reaches the sampler");
+      expect_step(skip_after, step_result[skip_after].skipped, "read after the CONFIG skipped");
+      expect_value(s0, 32'd1, $sformatf("SAMPLE_SKIPS with a skip %0d cycles before the CONFIG", distance));
+      expect_value(s1, 32'd1, "SAMPLE_SKIPS with a skip eight cycles after its clear");
+      expect_value(s2, 32'd1, "SAMPLE_SKIPS read again and cleared");
+    end
+    progress("SAMPLE_SKIPS cleared in CONFIG order");
+
+    // saturate the count with 99,000 reads of one row, which give 66,000 skips
+    skips_start = n_skips;
+    edge_limit += 240000;
+    for (int chunk = 0; chunk < 33; chunk++) begin
+      for (int k = 0; k < 3000; k++) void'(push_request(OP_READ, a, 16'h5151, k == 0 ? 8 : 2));
+      drain(8000);
+      forget_steps();
+      if (chunk % 8 == 7) $display("[%0d] SAMPLE_SKIPS saturation: %0d skips", edge_count, n_skips - skips_start);
+    end
+    s0 = push_counter(8, 0);
+    s1 = push_counter(8, 1);
+    void'(push_request(OP_READ, a, 16'h5151));
+    void'(push_request(OP_READ, a, 16'h5151));
+    s2 = push_counter(8, 0);
+    drain();
+    if (n_skips - skips_start < 65600) fail($sformatf("bench: only %0d skips for saturation", n_skips - skips_start));
+    expect_value(s0, 32'h0000_ffff, "saturated SAMPLE_SKIPS");
+    expect_value(s1, 32'h0000_ffff, "saturated SAMPLE_SKIPS read and cleared");
+    expect_value(s2, 32'd1, "SAMPLE_SKIPS counting again after the clear of a saturated count");
+    progress("SAMPLE_SKIPS saturated and cleared");
+
+    // random clears among injections and sample-select writes in mid-traffic
+    hot_sets = '{set, {6'd12, 5'd7}, {6'd13, 5'd0}, 1600};
+    config_registers = '{5, 6, 7, 8, 8, 9, 9};
+    mix_config = 8;
+    run_traffic(1000, "counter clears in mid-traffic");
+    mix_config = 0;
+    void'(push_config(7, 32'd0));
+    void'(push_counter(8, 0));
+    void'(push_counter(9, 0));
+    drain();
   endtask
 
   task automatic test_train();
