diff --git a/model/harq_model.sv b/model/harq_model.sv
index 140bd74..0fdc770 100644
--- a/model/harq_model.sv
+++ b/model/harq_model.sv
@@ -34,6 +34,9 @@ package harq_model_pkg;
   localparam int ERROR_RESET = 2;
   localparam int ERROR_BUSY = 3;
 
+  // A beat sampled at edge e sets the saturation flag at edge e+7
+  localparam int SATURATION_DELAY = 7;
+
   typedef struct packed {
     bit valid;
     bit start;
@@ -163,6 +166,13 @@ package harq_model_pkg;
     bit [31:0] drop_high;
     bit [31:0] drop_high_care;
 
+    // Clamps that set the saturation flag since it was last cleared, by the cycle of their beat:
+    // the first and last sure clamp, and the first and last that may or may not have set it
+    longint clamp_first;
+    longint clamp_last;
+    longint unsure_first;
+    longint unsure_last;
+
     // Recent activity, for the pipeline status and the loss at reset
     longint cycle;
     longint last_beat_cycle;
@@ -297,6 +307,10 @@ package harq_model_pkg;
       drop_reasons = 0;
       drop_high = 0;
       drop_high_care = '1;
+      clamp_first = -1;
+      clamp_last = -1;
+      unsure_first = -1;
+      unsure_last = -1;
       last_beat_cycle = -100;
       last_output_cycle = -100;
       busy_since = 0;
@@ -406,8 +420,11 @@ package harq_model_pkg;
             value = weighted;
             known = 1;
           end else begin
-            value = saturate(int'($signed(buffer_value[bank][row][byte_lane])) + weighted);
+            int sum = int'($signed(buffer_value[bank][row][byte_lane])) + weighted;
+            value = saturate(sum);
             known = buffer_known[bank][row][byte_lane];
+            if (!known) note_clamp(1'b0);
+            else if (value != sum) note_clamp(1'b1);
           end
         end
         if (writes) begin
@@ -426,6 +443,45 @@ package harq_model_pkg;
       return beat;
     endfunction
 
+    // Record a clamp of an added byte; an add to an unknown byte may or may not clamp
+    function void note_clamp(bit sure);
+      if (sure) begin
+        if (clamp_first < 0) clamp_first = cycle;
+        clamp_last = cycle;
+      end else begin
+        if (unsure_first < 0) unsure_first = cycle;
+        unsure_last = cycle;
+      end
+    endfunction
+
+    // Saturation flag as the block shows it now: 1 or 0 when certain, 2 when it may be either
+    function int saturation_state();
+      if (clamp_first >= 0 && clamp_first + SATURATION_DELAY <= cycle) return 1;
+      if (unsure_first >= 0 && unsure_first + SATURATION_DELAY <= cycle) return 2;
+      return 0;
+    endfunction
+
+    // Clear the flag by a write that took effect at an edge between cycles from and to. A clamp
+    // whose set falls at that edge or later survives, so clamps near the window become unsure.
+    function void clear_saturation(longint from, longint to);
+      longint last = clamp_last > unsure_last ? clamp_last : unsure_last;
+      if (clamp_last >= 0 && clamp_last + SATURATION_DELAY >= to) begin
+        clamp_first = clamp_last;
+        unsure_first = from - SATURATION_DELAY;
+        unsure_last = last;
+      end else if (last >= 0 && last + SATURATION_DELAY >= from) begin
+        clamp_first = -1;
+        clamp_last = -1;
+        unsure_first = from - SATURATION_DELAY;
+        unsure_last = last;
+      end else begin
+        clamp_first = -1;
+        clamp_last = -1;
+        unsure_first = -1;
+        unsure_last = -1;
+      end
+    endfunction
+
     // Pipeline bit of STATUS: 1 or 0 when certain, 2 when it may be either
     function int pipeline_state();
       if (cycle - last_beat_cycle >= 10) return 0;
@@ -445,6 +501,8 @@ package harq_model_pkg;
           value[0] = burst_open;
           value[1] = pipeline_state() == 1;
           care[1] = pipeline_state() != 2;
+          value[8] = saturation_state() == 1;
+          care[8] = saturation_state() != 2;
         end
         REGISTER_DISCARD_HEADS: value = {16'h0, discard_heads};
         REGISTER_DISCARD_BEATS: value = {16'h0, discard_beats};
@@ -500,10 +558,13 @@ package harq_model_pkg;
       return ERROR_UNMAPPED;
     endfunction
 
-    // Apply a write; returns the error code, 0 for success
-    function int register_write(bit [7:0] address, bit [31:0] data);
+    // Apply a write taken at cycle taken (0 when not known); returns the error code, 0 for success
+    function int register_write(bit [7:0] address, bit [31:0] data, longint taken = 0);
       case (address)
-        REGISTER_STATUS: return 0;
+        REGISTER_STATUS: begin
+          if (data[8]) clear_saturation(taken, cycle);
+          return 0;
+        end
         REGISTER_DISCARD_HEADS: begin
           discard_heads = 0;
           return 0;
