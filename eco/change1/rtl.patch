diff --git a/rtl/harq_input.sv b/rtl/harq_input.sv
index 0186bc7..49e102b 100644
--- a/rtl/harq_input.sv
+++ b/rtl/harq_input.sv
@@ -106,6 +106,7 @@ module harq_input #(
   logic        head_ir;
   logic        head_first;
   logic        head_fill;
+  logic        head_lost_first;
   logic [10:0] head_length;
   logic [10:0] head_last_row;
   logic        fresh;
@@ -143,10 +144,11 @@ module harq_input #(
   assign head_ir = in_data_q[21];
   assign head_first = in_data_q[22];
   assign head_fill = in_data_q[23];
+  assign head_lost_first = in_data_q[32];
   assign head_length = block_length(head_size);
 
-  // Form fresh in one place, so that lost_first can join it
-  assign fresh = head_first;
+  // Treat a burst whose first transmission was lost as fresh
+  assign fresh = head_first || head_lost_first;
 
   // Look up the channel
   assign lookup_index = head_channel;
