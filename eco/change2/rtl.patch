diff --git a/rtl/harq_bank.sv b/rtl/harq_bank.sv
index 910bb0f..937dd70 100644
--- a/rtl/harq_bank.sv
+++ b/rtl/harq_bank.sv
@@ -10,7 +10,8 @@ module harq_bank (
   input  logic        request_overwrite,
   input  logic [3:0]  request_update,
   input  logic [31:0] request_value,
-  output logic [31:0] write_data
+  output logic [31:0] write_data,
+  output logic        saturation
 );
 
   logic        request_valid_q;
@@ -65,10 +66,9 @@ module harq_bank (
   logic [31:0] read_data;
   logic [31:0] result;
 
-  // Keep the clamp nets for revision A1, which registers them on spare flops
-  /* verilator lint_off UNUSEDSIGNAL */
+  // Clamp nets of the four byte units
   (* keep *) logic [3:0] bank_saturated;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic        saturation_q;
 
   // Gate the data registers of each stage
   harq_clock_gate u_request_gate (
@@ -241,6 +241,14 @@ module harq_bank (
     );
   end
 
+  // Register a clamp of a beat in the combine stage
+  // The byte units hold stale operands between beats, so only a valid beat may report.
+  always_ff @(posedge clk) begin
+    saturation_q <= combine_valid_q && (|bank_saturated);
+  end
+
+  assign saturation = saturation_q;
+
   // Load the write register
   always_ff @(posedge write_clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/harq_combiner.sv b/rtl/harq_combiner.sv
index 0284efb..2cde268 100644
--- a/rtl/harq_combiner.sv
+++ b/rtl/harq_combiner.sv
@@ -70,6 +70,7 @@ module harq_combiner #(
   logic [31:0]  request_update;
   logic [255:0] request_value;
   logic [255:0] bank_data;
+  logic [7:0]   bank_saturation;
 
   logic         slot_valid;
   logic         slot_start;
@@ -208,7 +209,8 @@ module harq_combiner #(
     .request_overwrite(request_overwrite),
     .request_update(request_update[3:0]),
     .request_value(request_value[31:0]),
-    .write_data(bank_data[31:0])
+    .write_data(bank_data[31:0]),
+    .saturation(bank_saturation[0])
   );
 
   harq_bank u_bank_1 (
@@ -221,7 +223,8 @@ module harq_combiner #(
     .request_overwrite(request_overwrite),
     .request_update(request_update[7:4]),
     .request_value(request_value[63:32]),
-    .write_data(bank_data[63:32])
+    .write_data(bank_data[63:32]),
+    .saturation(bank_saturation[1])
   );
 
   harq_bank u_bank_2 (
@@ -234,7 +237,8 @@ module harq_combiner #(
     .request_overwrite(request_overwrite),
     .request_update(request_update[11:8]),
     .request_value(request_value[95:64]),
-    .write_data(bank_data[95:64])
+    .write_data(bank_data[95:64]),
+    .saturation(bank_saturation[2])
   );
 
   harq_bank u_bank_3 (
@@ -247,7 +251,8 @@ module harq_combiner #(
     .request_overwrite(request_overwrite),
     .request_update(request_update[15:12]),
     .request_value(request_value[127:96]),
-    .write_data(bank_data[127:96])
+    .write_data(bank_data[127:96]),
+    .saturation(bank_saturation[3])
   );
 
   harq_bank u_bank_4 (
@@ -260,7 +265,8 @@ module harq_combiner #(
     .request_overwrite(request_overwrite),
     .request_update(request_update[19:16]),
     .request_value(request_value[159:128]),
-    .write_data(bank_data[159:128])
+    .write_data(bank_data[159:128]),
+    .saturation(bank_saturation[4])
   );
 
   harq_bank u_bank_5 (
@@ -273,7 +279,8 @@ module harq_combiner #(
     .request_overwrite(request_overwrite),
     .request_update(request_update[23:20]),
     .request_value(request_value[191:160]),
-    .write_data(bank_data[191:160])
+    .write_data(bank_data[191:160]),
+    .saturation(bank_saturation[5])
   );
 
   harq_bank u_bank_6 (
@@ -286,7 +293,8 @@ module harq_combiner #(
     .request_overwrite(request_overwrite),
     .request_update(request_update[27:24]),
     .request_value(request_value[223:192]),
-    .write_data(bank_data[223:192])
+    .write_data(bank_data[223:192]),
+    .saturation(bank_saturation[6])
   );
 
   harq_bank u_bank_7 (
@@ -299,7 +307,8 @@ module harq_combiner #(
     .request_overwrite(request_overwrite),
     .request_update(request_update[31:28]),
     .request_value(request_value[255:224]),
-    .write_data(bank_data[255:224])
+    .write_data(bank_data[255:224]),
+    .saturation(bank_saturation[7])
   );
 
   // Gather the results and drive the outputs
@@ -385,7 +394,8 @@ module harq_combiner #(
     .drop_reasons(drop_reasons),
     .beat_dropped(beat_dropped),
     .burst_open(burst_open),
-    .pipeline_busy(input_busy || steer_busy || output_busy)
+    .pipeline_busy(input_busy || steer_busy || output_busy),
+    .saturation(bank_saturation)
   );
 
   // Drive the chain outputs low until the chains are stitched
diff --git a/rtl/harq_regs.sv b/rtl/harq_regs.sv
index 70f5ece..9410e51 100644
--- a/rtl/harq_regs.sv
+++ b/rtl/harq_regs.sv
@@ -21,7 +21,8 @@ module harq_regs #(
   input  logic [5:0]  drop_reasons,
   input  logic        beat_dropped,
   input  logic        burst_open,
-  input  logic        pipeline_busy
+  input  logic        pipeline_busy,
+  input  logic [7:0]  saturation
 );
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
@@ -46,9 +47,10 @@ module harq_regs #(
   logic        drop_held_q;
   logic [22:0] drop_high_q;
 
-  // Keep the A1 saturation flag's flop and its next state through synthesis
+  // Saturation flag
   (* keep *) logic status_reserved_q;
   (* keep *) logic status_reserved_next;
+  logic        status_saturation_next;
 
   // Decode the address
   logic select_channel;
@@ -126,14 +128,16 @@ module harq_regs #(
   assign table_index = access_addr[5:0];
   assign table_wdata = {access_wdata[31], access_wdata[9:0]};
 
-  // Clear the reserved status bit on a write of 1
+  // Clear the saturation flag on a write of 1
+  // A clamp reported in the cycle of the clear sets the flag again, so no clamp is lost.
   assign status_reserved_next = status_reserved_q & ~(write_status & access_wdata[8]);
+  assign status_saturation_next = status_reserved_next | (|saturation);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       status_reserved_q <= 1'b0;
     end else begin
-      status_reserved_q <= status_reserved_next;
+      status_reserved_q <= status_saturation_next;
     end
   end
 
