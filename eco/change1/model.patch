diff --git a/model/harq_model.sv b/model/harq_model.sv
index d6e8940..140bd74 100644
--- a/model/harq_model.sv
+++ b/model/harq_model.sv
@@ -85,6 +85,11 @@ package harq_model_pkg;
     return header;
   endfunction
 
+  // Header bit 32, the lowest reserved bit
+  function automatic bit lost_first(header_t header);
+    return header.reserved[0];
+  endfunction
+
   function automatic int size_couples(int size);
     return SIZE_N_EP[size] / 2;
   endfunction
@@ -128,7 +133,6 @@ package harq_model_pkg;
   class harq_model;
 
     int channels;
-    bit revision_a1;
 
     int interleave [SIZE_CODES][MAX_COUPLES];
 
@@ -174,7 +178,6 @@ package harq_model_pkg;
 
     function new(int channels = 32);
       this.channels = channels;
-      revision_a1 = 0;
       build_interleaver();
       foreach (buffer_known[bank, row, lane]) begin
         buffer_known[bank][row][lane] = 0;
@@ -363,7 +366,7 @@ package harq_model_pkg;
       end
       burst_open = 1;
       burst = header;
-      burst_fresh = header.first || (revision_a1 && header.reserved[0]);
+      burst_fresh = header.first || lost_first(header);
       burst_base = table_base[header.channel];
       burst_beats = 0;
       last_head = data;
