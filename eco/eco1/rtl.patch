--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -42,6 +42,8 @@
   logic [CFG_REG_W-1:0]       number;
   logic [CFG_DATA_W-1:0]      data;
   logic                       write;
+  logic                       clear_skips;
+  logic                       clear_errors;
 
   assign number = config_flit_addr[CFG_REG_LSB +: CFG_REG_W];
   assign data   = config_flit_addr[CFG_DATA_W-1:0];
@@ -106,10 +108,16 @@
 
   assign inject_mask = {inject_high_mask, inject_low};
 
-  // Count skipped sampler accesses and tag errors
+  // Count skipped sampler accesses and tag errors. A write to a counter clears
+  // it, and an event in the clearing cycle is counted from zero.
+  assign clear_skips  = write & (number == REG_SAMPLE_SKIPS);
+  assign clear_errors = write & (number == REG_ERROR_COUNTS);
+
   always_ff @(posedge clk) begin
     if (rst_q) begin
       sample_skips <= '0;
+    end else if (clear_skips) begin
+      sample_skips <= COUNT_W'(sample_skip);
     end else if (sample_skip) begin
       sample_skips <= saturate_add(sample_skips, WAY_W'(1));
     end
@@ -119,6 +127,9 @@
     if (rst_q) begin
       corrected_errors <= '0;
       poisoned_errors  <= '0;
+    end else if (clear_errors) begin
+      corrected_errors <= count_valid ? COUNT_W'(ones(corrected_ways)) : '0;
+      poisoned_errors  <= count_valid ? COUNT_W'(ones(poisoned_ways)) : '0;
     end else if (count_valid) begin
       corrected_errors <= saturate_add(corrected_errors, ones(corrected_ways));
       poisoned_errors  <= saturate_add(poisoned_errors, ones(poisoned_ways));
