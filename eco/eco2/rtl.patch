diff -ruN a/rtl/llc_tag.sv b/rtl/llc_tag.sv
--- a/rtl/llc_tag.sv
+++ b/rtl/llc_tag.sv
@@ -309,8 +309,12 @@
     .sampler_busy          (sampler_busy)
   );
 
-  // Encode and write back
+  // Encode and write back. A READ_UNIQUE hit keeps age 0 whatever the verdict, so
+  // only a READ applies it.
   entry_t s4_install_entry;
+  logic   s4_dead_read;
+
+  assign s4_dead_read = s4_dead & (s4_op.opcode == OP_READ);
 
   always_comb begin
     s4_install_entry.tag   = s4_op.tag;
@@ -340,7 +344,8 @@
     .s4_install_entry  (s4_install_entry),
     .s4_demand_hit     (s4_demand_hit),
     .s4_dead_write     (s4_dead_write),
-    .s4_dead           (s4_dead),
+    .s4_dead           (s4_dead_read),
+    .s4_corrected      (s4_corrected),
     .inject_mask       (inject_mask),
     .inject_way        (inject_way),
     .inject_armed      (inject_armed),
diff -ruN a/rtl/tag_writeback.sv b/rtl/tag_writeback.sv
--- a/rtl/tag_writeback.sv
+++ b/rtl/tag_writeback.sv
@@ -29,6 +29,7 @@
   input  logic                        s4_demand_hit,
   input  logic                        s4_dead_write,
   input  logic                        s4_dead,
+  input  logic   [WAYS-1:0]           s4_corrected,
 
   // error injection
   input  logic [CODE_W-1:0]           inject_mask,
@@ -60,7 +61,8 @@
   logic                          sweep_write;
 
   // Put in the installed entry, and apply the dead verdict to the hit way, which
-  // arrives registered at E4
+  // arrives registered at E4. A dead hit way is written when its entry changes or
+  // was corrected.
   always_comb begin
     for (int w = 0; w < WAYS; w++) begin
       dead_way[w] = s4_demand_hit & s4_hit_onehot[w] & s4_dead;
@@ -72,7 +74,7 @@
       if (dead_way[w]) begin
         near_entry[w].age = 2'd3;
       end
-      write_way[w]      = dead_way[w] ? s4_dead_write : s4_write[w];
+      write_way[w]      = dead_way[w] ? (s4_dead_write | s4_corrected[w]) : s4_write[w];
       inject_way_hit[w] = inject_armed & (inject_way == WAY_W'(w)) & write_way[w];
     end
   end
