diff -ruN a/rtl/atc_slice.v b/rtl/atc_slice.v
--- a/rtl/atc_slice.v
+++ b/rtl/atc_slice.v
@@ -367,6 +367,7 @@
     wire         answer_fault;
     wire         s3_miss;
     wire         s3_rearm;
+    wire         upgrade;
 
     assign s3_lookup = s3_valid & (s3_kind == KIND_LOOKUP);
     assign s3_replay = s3_valid & (s3_kind == KIND_REPLAY);
@@ -386,9 +387,12 @@
     assign hit_untranslated = |(s3_untranslated & hit_way);
 
     assign allowed = (s3_write ? hit_writable : hit_read) & ~hit_untranslated;
-    assign answer = ((s3_lookup | s3_replay) & (s3_fault | hit)) | s3_ack;
+
+    // Send a write that hits a read-only way to the miss table, which fetches a writable translation
+    assign upgrade = s3_lookup & ~s3_fault & s3_write & hit & ~hit_writable;
+    assign answer = ((s3_lookup | s3_replay) & (s3_fault | hit) & ~upgrade) | s3_ack;
     assign answer_fault = s3_fault | ~allowed;
-    assign s3_miss = s3_lookup & ~s3_fault & ~hit;
+    assign s3_miss = (s3_lookup & ~s3_fault & ~hit) | upgrade;
     assign s3_rearm = s3_replay & ~s3_fault & ~hit;
 
     // Touch pseudo-LRU and update valid bits
