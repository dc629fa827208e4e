diff -ruN a/rtl/atc_regs.v b/rtl/atc_regs.v
--- a/rtl/atc_regs.v
+++ b/rtl/atc_regs.v
@@ -15,6 +15,7 @@
     input  wire         unknown_retirement,
     input  wire         failed_translation,
     input  wire         bad_descriptor,
+    input  wire         no_context_invalidation,
     input  wire [3:0]   lookup_count,
     input  wire [3:0]   fault_count,
     input  wire         miss_sent,
@@ -37,7 +38,7 @@
     output reg          irq
 );
 
-    localparam [31:0] BLOCK_ID = 32'h4154_4301;
+    localparam [31:0] BLOCK_ID = 32'h4154_4302;
 
     // Decode the word address
     wire write = access_valid & access_write;
@@ -54,30 +55,36 @@
             enable <= access_wdata[0];
     end
 
-    // Sticky status, with no flop for reserved bit 4
+    // Sticky status
     reg  [3:0] status_low;
+    reg        status_no_context;
     reg        status_high;
     reg  [3:0] mask_low;
+    reg        mask_no_context;
     reg        mask_high;
-    wire [5:0] status = {status_high, 1'b0, status_low};
-    wire [5:0] irq_mask = {mask_high, 1'b0, mask_low};
+    wire [5:0] status = {status_high, status_no_context, status_low};
+    wire [5:0] irq_mask = {mask_high, mask_no_context, mask_low};
 
     wire       context_refused = write_context & flush_busy[context_index];
-    wire [5:0] status_set = {bad_descriptor, 1'b0, context_refused,
+    wire [5:0] status_set = {bad_descriptor, no_context_invalidation, context_refused,
                              failed_translation, unknown_retirement, unknown_completion};
     wire [5:0] status_clear = {6{write_status}} & access_wdata[5:0];
 
     always @(posedge clk) begin
         if (!rst_n) begin
             status_low <= 4'd0;
+            status_no_context <= 1'b0;
             status_high <= 1'b0;
             mask_low <= 4'd0;
+            mask_no_context <= 1'b0;
             mask_high <= 1'b0;
         end else begin
             status_low <= status_set[3:0] | (status_low & ~status_clear[3:0]);
+            status_no_context <= status_set[4] | (status_no_context & ~status_clear[4]);
             status_high <= status_set[5] | (status_high & ~status_clear[5]);
             if (write_mask) begin
                 mask_low <= access_wdata[3:0];
+                mask_no_context <= access_wdata[4];
                 mask_high <= access_wdata[5];
             end
         end
diff -ruN a/rtl/atc_top.v b/rtl/atc_top.v
--- a/rtl/atc_top.v
+++ b/rtl/atc_top.v
@@ -618,6 +618,7 @@
         .unknown_retirement (rt_unknown),
         .failed_translation (failed_translation),
         .bad_descriptor     (bad_descriptor),
+        .no_context_invalidation (iq_valid & iq_ready & iq_none),
         .lookup_count       (lookup_count),
         .fault_count        (fault_count),
         .miss_sent          (miss_sent),
