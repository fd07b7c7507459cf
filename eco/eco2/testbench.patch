--- a/tb/llc_tag_model.sv
+++ b/tb/llc_tag_model.sv
@@ -281,6 +281,7 @@
         bit [1:0] f = from_macro ? fault[set][w] : 2'd0;
         if (f != 2'd0) macro_faults++;
         if (f == 2'd3) unspecified_faults++;
+        // a corrected way is written back, also under a dead hit that leaves it unchanged
         if (f == 2'd1) begin
           corrected[w] = 1;
           write_mask[w] = 1;
@@ -446,7 +447,8 @@
           end
           OP_READ_UNIQUE: begin
             new_state = {old_state[2], 2'b10};
-            new_age = dead ? 2'd3 : 2'd0;
+            // a line taken for ownership is never marked dead
+            new_age = 2'd0;
             r.commands = 1;
             r.command0 = bank_command(CMD_READ, hit_way, set, id);
             r.command0_delay = 5;
--- a/tb/llc_tag_tb.sv
+++ b/tb/llc_tag_tb.sv
@@ -1435,6 +1435,158 @@
     victim_ready_percent = 60;
     run_traffic(1000, "two sets, backpressure");
     drain();
+    test_dead_marking();
+  endtask
+
+  // Fill a set with one line a way at one age, and hold back the fills of more lines of it
+  task automatic prepare_full_set(int set, bit [2:0] state, bit [1:0] age, int count, ref bit [63:0] incoming [$]);
+    bit [37:0] lines [$];
+    for (int k = 0; k < WAYS; k++) lines.push_back(line_of(set, k));
+    install(lines, state);
+    auto_fill = 0;
+    for (int k = 0; k < count; k++) void'(hold_miss(line_of(set, WAYS + k), ST_SHARED_CLEAN, 16'h0d0f));
+    drain();
+    auto_fill = 1;
+    incoming.delete();
+    for (int k = 0; k < count; k++) incoming.push_back(take_held_fill(line_of(set, WAYS + k)));
+    for (int w = 0; w < WAYS; w++) begin
+      bit [37:0] line = line_of(set, w);
+      if (model.state[set][w] != state || model.age[set][w] != age || model.tag[set][w] != line[37:11])
+        fail($sformatf("bench: way %0d of set %0d not filled with its line at age %0d", w, set, age));
+    end
+  endtask
+
+  // Hit one way of a set by the line that the model holds there
+  function automatic int push_hit(bit [3:0] op, int set, int way, int gap = 2);
+    return push_request(op, {model.tag[set][way], 11'(set), 6'd0}, 16'h0d00, gap);
+  endfunction
+
+  // Check the way that a fill evicted
+  function automatic void expect_victim(int step, int way, string what);
+    expect_step(step, step_result[step].victims == 1 && step_result[step].installed &&
+                int'(step_result[step].victim0[44:41]) == way, $sformatf("%s, victim way %0d", what, way));
+  endfunction
+
+  // Check the way and the dead bit of a hit
+  function automatic void expect_dead_hit(int step, int way, bit dead, string what);
+    expect_step(step, step_result[step].hit && step_result[step].way == way && step_result[step].response[22] == dead,
+                $sformatf("%s hits way %0d with dead %0d", what, way, dead));
+  endfunction
+
+  // Dead marking of release 1.2. A dead READ hit takes age 3 and a READ_UNIQUE hit age 0, which the victim of a
+  // fill into the full set shows. Each case has a set of its own, so that a wrong victim does not spread.
+  task automatic test_dead_marking();
+    int other = 1000;
+    int u, r, f, g;
+    bit [63:0] incoming [$];
+    rsp_ready_percent = 100;
+    victim_ready_percent = 100;
+    void'(push_config(4, 32'hf));
+    void'(push_config(2, 32'(9'(-256))));
+    drain();
+
+    // a dead READ_UNIQUE of each way, then a fill at +2, at +4 past another set, or at +6 from the macros
+    for (int way = 0; way < WAYS; way++) begin
+      int set = 961 + way;
+      int distance = 2 + 2 * (way % 3);
+      prepare_full_set(set, ST_SHARED_CLEAN, 2'd2, 1, incoming);
+      u = push_hit(OP_READ_UNIQUE, set, way);
+      for (int k = 2; k < distance; k += 2) void'(push_request(OP_WRITEBACK, {line_of(other, k), 6'd0}, 16'h0d01));
+      f = push_fill(incoming[0], 1);
+      drain();
+      note_step(f, $sformatf("fill %0d cycles after a dead READ_UNIQUE of way %0d", distance, way));
+      expect_distance(u, f, distance, "fill after the READ_UNIQUE");
+      expect_dead_hit(u, way, 1'b1, "READ_UNIQUE");
+      expect_victim(f, way == 0 ? 1 : 0, "READ_UNIQUE hit kept at age 0");
+    end
+    progress("dead READ_UNIQUE of every way");
+
+    // dead READ_UNIQUE of way 3 and dead READ of way 9, then two fills from the macros
+    prepare_full_set(975, ST_SHARED_CLEAN, 2'd2, 2, incoming);
+    u = push_hit(OP_READ_UNIQUE, 975, 3);
+    r = push_hit(OP_READ, 975, 9, 8);
+    f = push_fill(incoming[0], 7);
+    g = push_fill(incoming[1], 7);
+    drain();
+    expect_dead_hit(u, 3, 1'b1, "READ_UNIQUE");
+    expect_dead_hit(r, 9, 1'b1, "READ");
+    expect_step(f, step_result[f].from_macro, "first fill reads the set from the macros");
+    expect_step(g, step_result[g].from_macro, "second fill reads the set from the macros");
+    expect_victim(f, 9, "dead READ hit evicted first");
+    expect_victim(g, 0, "READ_UNIQUE hit still not evicted after ageing");
+
+    // dead READ at +2 and at +4 before the fill, after a dead READ_UNIQUE of a lower way
+    for (int distance = 2; distance <= 4; distance += 2) begin
+      int set = 975 + distance / 2;
+      prepare_full_set(set, ST_SHARED_CLEAN, 2'd2, 1, incoming);
+      u = push_hit(OP_READ_UNIQUE, set, 1);
+      r = push_hit(OP_READ, set, 5, 8);
+      if (distance == 4) void'(push_request(OP_WRITEBACK, {line_of(other, 20), 6'd0}, 16'h0d01));
+      f = push_fill(incoming[0], 1);
+      drain();
+      note_step(f, $sformatf("fill %0d cycles after a dead READ", distance));
+      expect_distance(r, f, distance, "fill after the READ");
+      expect_dead_hit(u, 1, 1'b1, "READ_UNIQUE");
+      expect_dead_hit(r, 5, 1'b1, "READ");
+      expect_victim(f, 5, $sformatf("dead READ forwarded at +%0d", distance));
+    end
+
+    // dead READ, dead READ_UNIQUE two cycles later, fill two cycles after that
+    prepare_full_set(978, ST_SHARED_CLEAN, 2'd2, 1, incoming);
+    r = push_hit(OP_READ, 978, 5);
+    u = push_hit(OP_READ_UNIQUE, 978, 2, 2);
+    f = push_fill(incoming[0], 1);
+    drain();
+    expect_distance(r, f, 4, "chain of READ, READ_UNIQUE and fill");
+    expect_dead_hit(r, 5, 1'b1, "READ");
+    expect_dead_hit(u, 2, 1'b1, "READ_UNIQUE");
+    expect_victim(f, 5, "chain forwards both ages");
+    progress("dead READ and READ_UNIQUE forwarded");
+
+    // READ_UNIQUE of a way that a dead READ left at age 3, written back at age 0
+    prepare_full_set(979, ST_SHARED_CLEAN, 2'd2, 1, incoming);
+    r = push_hit(OP_READ, 979, 4);
+    drain();
+    if (model.age[979][4] != 2'd3) fail("bench: dead READ did not leave way 4 at age 3");
+    u = push_hit(OP_READ_UNIQUE, 979, 4, 8);
+    drain();
+    f = push_fill(incoming[0], 7);
+    drain();
+    expect_dead_hit(u, 4, 1'b1, "READ_UNIQUE of the dead way");
+    expect_step(u, step_result[u].from_macro && step_result[u].response[18:16] == ST_SHARED_CLEAN, "way 4 read from the macro");
+    expect_step(f, step_result[f].from_macro, "fill reads the set from the macros");
+    expect_victim(f, 0, "READ_UNIQUE wrote way 4 back at age 0");
+
+    // READ_UNIQUE of an exclusive line inserted at age 3, where only the age changes
+    void'(push_config(1, 32'(9'(-256))));
+    drain();
+    prepare_full_set(980, ST_EXCLUSIVE_CLEAN, 2'd3, 1, incoming);
+    void'(push_config(1, 32'd32));
+    u = push_hit(OP_READ_UNIQUE, 980, 0, 8);
+    f = push_fill(incoming[0], 7);
+    drain();
+    expect_dead_hit(u, 0, 1'b1, "READ_UNIQUE of an exclusive line at age 3");
+    expect_step(f, step_result[f].from_macro, "fill reads the set from the macros");
+    expect_victim(f, 1, "READ_UNIQUE wrote way 0 back at age 0");
+    progress("READ_UNIQUE of a way at age 3");
+
+    // with the dead enable clear neither hit is marked, and the fill ages the set
+    for (int round = 0; round < 2; round++) begin
+      int set = 981 + round;
+      prepare_full_set(set, ST_SHARED_CLEAN, 2'd2, 1, incoming);
+      void'(push_config(4, round == 0 ? 32'b1011 : 32'b1110));
+      u = push_hit(OP_READ_UNIQUE, set, 3);
+      r = push_hit(OP_READ, set, 9, 8);
+      f = push_fill(incoming[0], 1);
+      void'(push_config(4, 32'hf));
+      drain();
+      expect_dead_hit(u, 3, 1'b0, round == 0 ? "READ_UNIQUE, dead enable clear" : "READ_UNIQUE, predictor enable clear");
+      expect_dead_hit(r, 9, 1'b0, round == 0 ? "READ, dead enable clear" : "READ, predictor enable clear");
+      expect_victim(f, 0, "fill ages the set with no dead way");
+    end
+    void'(push_config(2, 32'd96));
+    drain();
+    progress("dead marking");
   endtask
 
   // Arm an injection into the next write of one way
@@ -1833,6 +1985,100 @@
              model.injections, model.macro_faults, n_corrected, n_poisoned);
     if (model.unspecified_faults != 0) fail("bench: a mask of unspecified outcome was read");
     test_error_clear();
+    test_dead_correction();
+  endtask
+
+  // Corrected write-back of a dead hit (release 1.2). Each way takes a line at insertion age 3 whose fill plants a
+  // one-bit error. A dead READ of a SHARED line, or a READ_UNIQUE of an EXCLUSIVE one, leaves its state as it was,
+  // so the correction alone has the way written, and a second read six cycles later must find no error.
+  task automatic test_dead_correction();
+    void'(push_config(7, 32'd0));
+    void'(push_config(4, 32'hf));
+    void'(push_config(1, 32'(9'(-256))));
+    void'(push_config(2, 32'(9'(-256))));
+    void'(push_counter(9, 1));
+    drain();
+    for (int pass = 0; pass < 2; pass++) begin
+      int set = 1960 + pass;
+      bit [3:0] op = pass == 0 ? OP_READ : OP_READ_UNIQUE;
+      bit [2:0] states [WAYS];
+      int fills [WAYS];
+      int reads [WAYS];
+      int rereads [WAYS];
+      int counts;
+
+      // misses of one line a way, with the fills held back
+      for (int w = 0; w < WAYS; w++) begin
+        if (model.state[set][w] != ST_INVALID) fail($sformatf("bench: set %0d is not empty", set));
+        states[w] = pass == 0 ? (w % 2 == 0 ? ST_SHARED_CLEAN : ST_SHARED_DIRTY)
+                              : (w % 2 == 0 ? ST_EXCLUSIVE_CLEAN : ST_EXCLUSIVE_DIRTY);
+      end
+      auto_fill = 0;
+      for (int w = 0; w < WAYS; w++) void'(hold_miss(line_of(set, w), states[w], 16'h0e10));
+      drain();
+      auto_fill = 1;
+
+      // plant an error by each fill, then read the way twice from the macros
+      for (int w = 0; w < WAYS; w++) begin
+        int position = (5 * w + 3 * pass) % 39;
+        bit [63:0] data = take_held_fill(line_of(set, w));
+        if (data[50:49] != 2'd3) fail("bench: miss response without insertion age 3");
+        arm_injection(w, position < 32 ? 32'd1 << position : 32'd0, position >= 32 ? 7'd1 << (position - 32) : 7'd0);
+        fills[w] = push_fill(data);
+        reads[w] = push_request(op, {line_of(set, w), 6'd0}, 16'h0e11, 6);
+        rereads[w] = push_request(op, {line_of(set, w), 6'd0}, 16'h0e11, 6);
+      end
+      counts = push_counter(9, 1);
+      drain();
+      for (int w = 0; w < WAYS; w++) begin
+        string what = $sformatf("%s of way %0d", pass == 0 ? "dead READ" : "dead READ_UNIQUE", w);
+        expect_step(fills[w], step_result[fills[w]].installed && step_result[fills[w]].way == w, "fill takes the next way");
+        expect_distance(fills[w], reads[w], 6, {what, " six cycles after the fill"});
+        expect_step(reads[w], step_result[reads[w]].from_macro && step_result[reads[w]].hit &&
+                    step_result[reads[w]].way == w && step_result[reads[w]].response[18:16] == states[w] &&
+                    step_result[reads[w]].corrected == 1 && step_result[reads[w]].response[22],
+                    {what, " hits the planted error, corrected and dead"});
+        expect_step(rereads[w], step_result[rereads[w]].from_macro && step_result[rereads[w]].hit &&
+                    !step_result[rereads[w]].response[32], {what, ", read again, finds no error"});
+      end
+      expect_value(counts, 32'(WAYS), $sformatf("ERROR_COUNTS after %0d corrected dead hits", WAYS));
+      progress(pass == 0 ? "corrected dead READ hits" : "corrected dead READ_UNIQUE hits");
+    end
+    void'(push_config(1, 32'd32));
+    drain();
+
+    // A dead READ_UNIQUE of an exclusive line at age 0 changes nothing, so it must leave an armed injection for
+    // the next write of the way, here a WRITEBACK.
+    begin
+      int set = 1962;
+      bit [37:0] lines [$];
+      bit [43:0] a = {line_of(set, 6), 6'd0};
+      int first, u, check, written, found, counts;
+      for (int k = 0; k <= 6; k++) lines.push_back(line_of(set, k));
+      install(lines, ST_EXCLUSIVE_CLEAN);
+      void'(push_config(4, 32'b1011));
+      first = push_request(OP_READ_UNIQUE, a, 16'h0e12);
+      void'(push_config(4, 32'hf));
+      arm_injection(6, 32'h0000_0040);
+      u = push_request(OP_READ_UNIQUE, a, 16'h0e12);
+      check = push_request(OP_READ_UNIQUE, a, 16'h0e12, 6);
+      written = push_request(OP_WRITEBACK, a, 16'h0e12, 6);
+      found = push_request(OP_READ, a, 16'h0e12, 6);
+      counts = push_counter(9, 1);
+      drain();
+      expect_dead_hit(first, 6, 1'b0, "READ_UNIQUE with the dead enable clear");
+      expect_step(u, step_result[u].hit && step_result[u].way == 6 && step_result[u].response[22] &&
+                  step_result[u].response[18:16] == ST_EXCLUSIVE_CLEAN, "dead READ_UNIQUE of an exclusive line at age 0");
+      expect_step(check, step_result[check].from_macro && step_result[check].hit && !step_result[check].response[32],
+                  "no injection written by the unchanged READ_UNIQUE");
+      expect_step(written, step_result[written].from_macro && step_result[written].hit, "WRITEBACK takes the injection");
+      expect_step(found, step_result[found].from_macro && step_result[found].corrected == 1,
+                  "error planted by the WRITEBACK read from the macro");
+      expect_value(counts, 32'd1, "ERROR_COUNTS after the error planted by the WRITEBACK");
+      progress("injection left armed by an unchanged READ_UNIQUE hit");
+    end
+    void'(push_config(2, 32'd96));
+    drain();
   endtask
 
   // Counter clear of ERROR_COUNTS
