diff --git a/tb/harq_tb.sv b/tb/harq_tb.sv
index 01a1941..611c2e0 100644
--- a/tb/harq_tb.sv
+++ b/tb/harq_tb.sv
@@ -518,7 +518,7 @@ module harq_tb;
       if (code != 0) good = command == COMMAND_ERROR && data == 32'(code);
       else good = command == COMMAND_WRITE_ANSWER && data == 0;
       if (good && request_apply && code == 0) begin
-        void'(model.register_write(request_address, request_data));
+        void'(model.register_write(request_address, request_data, request_taken_cycle()));
         if (maybe_write_valid && maybe_write_address == request_address) maybe_write_valid = 1'b0;
       end
       if (!good) report_error($sformatf("write of %h to %h answered %h, model gives code %0d", request_data, request_address, beat, code));
@@ -1833,6 +1833,7 @@ module harq_tb;
   endtask
 
   `include "harq_tb_lost_first.svh"
+  `include "harq_tb_saturation.svh"
 
   //--------------------------------------------------------------------------
   // Run
@@ -1915,7 +1916,10 @@ module harq_tb;
       "ring": test_ring();
       "resets": test_resets();
       "crossing": test_crossing();
-      "arith": test_arith();
+      "arith": begin
+        test_arith();
+        test_saturation();
+      end
       "workload": test_workload();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
diff --git a/tb/harq_tb_saturation.svh b/tb/harq_tb_saturation.svh
new file mode 100644
index 0000000..73f22f9
--- /dev/null
+++ b/tb/harq_tb_saturation.svh
@@ -0,0 +1,245 @@
+// Revision A1 cases: saturation flag
+
+  localparam int FLAG_CHANNEL = 30;
+  localparam int FLAG_SIZE = 2;
+  localparam int FLAG_BASE = 700;
+  localparam int FLAG_STALE_CYCLES = 3000;
+  localparam bit [31:0] FLAG_CLEAR = 32'h0000_0100;
+
+  real flag_phase = 0.0;
+  real flag_tolerance = 0.0;
+
+  // Core cycle of the model at which the outstanding request was taken, or a little earlier
+  function automatic longint request_taken_cycle();
+    return model.cycle - longint'($ceil((ring_edge - request_edge + 1) * 50.0 / period_ns));
+  endfunction
+
+  // Data beat of weight-32 adds: lane i adds llrs[i] to the byte at start + i
+  function automatic void push_adds(int start, int llrs [8], bit first = 1'b0, int weight = 32);
+    bit [47:0] data = '0;
+    for (int lane = 0; lane < 8; lane++) data[6 * lane +: 6] = 6'(llrs[lane]);
+    push_beat(1'b1, 1'b1, pack_header(make_header(FLAG_CHANNEL, FLAG_SIZE, start, 1'b1, first, 1'b0, weight)));
+    push_beat(1'b1, 1'b0, data);
+  endfunction
+
+  function automatic void push_burst_of(header_t header, int beats, bit [47:0] data);
+    push_beat(1'b1, 1'b1, pack_header(header));
+    repeat (beats) push_beat(1'b1, 1'b0, data);
+  endfunction
+
+  // Add that clamps in one byte: lane k of a word-aligned beat, +28 on +100 or -28 on -100
+  function automatic void push_clamp(int bank, int lane);
+    int llrs [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
+    llrs[lane] = lane % 2 == 0 ? 28 : -28;
+    push_adds(4 * (8 + bank), llrs);
+  endfunction
+
+  task automatic expect_flag(bit want, string what);
+    bit [31:0] value;
+    ring_read(REGISTER_STATUS, value);
+    if (value[8] !== want) report_error($sformatf("STATUS bit 8 is %b after %s, want %b", value[8], what, want));
+  endtask
+
+  task automatic clear_flag();
+    ring_write(REGISTER_STATUS, FLAG_CLEAR);
+    expect_flag(1'b0, "a write of 1");
+  endtask
+
+  // Choose, among the phases that ring edges take, the one farthest from a clk_core rising edge
+  // at the ring edges from two before the request's to four after it. The clamping beat is timed
+  // from the first of these, so it too must not slip by a core cycle between sweep points.
+  function automatic void choose_flag_phase();
+    real best = -1.0;
+    for (int edge_index = 0; edge_index < MEET_PHASE_EDGES; edge_index++) begin
+      real phase = core_phase(25.0 + 50.0 * edge_index);
+      real nearest = core_low + core_high;
+      for (int cycles = -2; cycles <= 4; cycles++) begin
+        real distance = phase_distance(phase + 50.0 * cycles, 0.0);
+        if (distance < nearest) nearest = distance;
+      end
+      if (nearest > best) begin
+        best = nearest;
+        flag_phase = phase;
+      end
+    end
+    flag_tolerance = best / 2.0;
+    if (best < 0.1) report_error($sformatf("no ring edge is clear of clk_core by 0.1 ns at %0.3f ns, so no access cycle can be placed", period_ns));
+  endfunction
+
+  // Send a STATUS request sampled at a ring edge of the chosen phase, with the clamping beat of
+  // the open burst at clk_core edge offset, counted from the first edge after the ring edge two
+  // before the one that samples the request. The flag takes seven cycles, longer than the
+  // crossing, so the beat starts a ring cycle earlier than in the discard sweeps.
+  task automatic timed_flag_access(bit write, int offset, bit [47:0] data, output bit [47:0] answer);
+    int start;
+    int waited = 0;
+    llr_wait(4);
+    ring_wait_idle();
+    do begin
+      @(posedge clk_ring);
+      waited++;
+    end while (phase_distance(core_phase($realtime + 100.0), flag_phase) > flag_tolerance && waited < MEET_PHASE_EDGES);
+    if (waited >= MEET_PHASE_EDGES) report_error($sformatf("no ring edge at %0.3f ns after clk_core in %0d cycles", flag_phase, waited));
+    waited = 0;
+    start = ring_answers;
+    @(posedge clk_core);
+    push_idle(offset - 1);
+    push_beat(1'b1, 1'b0, data);
+    @(posedge clk_ring);
+    push_ring(1'b1, request_beat(write ? COMMAND_WRITE : COMMAND_READ, REGISTER_STATUS, write ? FLAG_CLEAR : 32'h0));
+    while (ring_answers == start && waited < ANSWER_TIMEOUT_CYCLES + 20) begin
+      @(negedge clk_ring);
+      waited++;
+    end
+    if (ring_answers == start) report_error($sformatf("timed STATUS %s at offset %0d got no answer", write ? "write" : "read", offset));
+    answer = last_answer;
+    llr_wait();
+  endtask
+
+  // A read and a clear swept against one clamp: the read places the access cycle, and the clamp
+  // whose set falls at the edge that ends it must survive the clear
+  task automatic sweep_clear();
+    bit [47:0] clamp = '0;
+    bit seen [MEET_OFFSETS];
+    bit kept [MEET_OFFSETS];
+    int same;
+    clamp[5:0] = 6'd28;
+    choose_flag_phase();
+    $display("  a read and a clear swept against one clamp at clk_core edges 1 to %0d, ring edges %0.3f ns after clk_core",
+             MEET_OFFSETS, flag_phase);
+    ring_noise = 0;
+    for (int i = 0; i < MEET_OFFSETS; i++) begin
+      bit [47:0] answer;
+      bit [31:0] value;
+      push_beat(1'b1, 1'b1, pack_header(make_header(FLAG_CHANNEL, FLAG_SIZE, 4 * 8, 1'b1, 1'b0, 1'b0, 32)));
+      timed_flag_access(1'b0, i + 1, clamp, answer);
+      if (answer[47:44] != COMMAND_READ_ANSWER) report_error($sformatf("timed STATUS read at offset %0d answered %h", i + 1, answer));
+      seen[i] = answer[8];
+      expect_flag(1'b1, "a clamp");
+      clear_flag();
+
+      push_clamp(0, 0);
+      llr_wait();
+      expect_flag(1'b1, "a clamp");
+      push_beat(1'b1, 1'b1, pack_header(make_header(FLAG_CHANNEL, FLAG_SIZE, 4 * 8, 1'b1, 1'b0, 1'b0, 32)));
+      timed_flag_access(1'b1, i + 1, clamp, answer);
+      if (answer != {COMMAND_WRITE_ANSWER, ring_node_id, REGISTER_STATUS, 32'h0}) report_error($sformatf("timed STATUS write at offset %0d answered %h", i + 1, answer));
+      ring_read(REGISTER_STATUS, value);
+      kept[i] = value[8];
+      clear_flag();
+    end
+    ring_noise = 10;
+
+    same = meet_point(seen);
+    $display("  STATUS read shows the clamp   %s", bits_text(seen));
+    $display("  flag is 1 after the clear     %s", bits_text(kept));
+    if (same < 0) begin
+      report_error($sformatf("the read does not place its access cycle inside offsets 2 to %0d (%s)", MEET_OFFSETS, bits_text(seen)));
+      return;
+    end
+    $display("  the clamp at offset %0d sets the flag at the edge that ends the access cycle", same + 1);
+    for (int i = 0; i < MEET_OFFSETS; i++) begin
+      if (kept[i] != (i >= same)) begin
+        report_error($sformatf("flag is %b after a clear %s the clamp's set (offset %0d), want %b", kept[i],
+                               i < same ? "after" : i == same ? "at the edge of" : "before", i + 1, i >= same));
+      end
+    end
+  endtask
+
+  task automatic test_saturation();
+    int stored [8] = '{25, -25, 25, -25, 25, -25, 25, -25};
+    int none [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
+    int limit [8] = '{27, -27, 27, -27, 27, -27, 27, -27};
+    int wide [8] = '{31, -32, 31, -32, 31, -32, 31, -32};
+    int length = size_length(FLAG_SIZE);
+    $display("TEST saturation: STATUS bit 8 is set by a clamp of an added byte and cleared by writing 1");
+    set_channel(FLAG_CHANNEL, FLAG_BASE);
+    ring_noise = 10;
+    clear_flag();
+
+    $display("  store +100 and -100 in turn, then add up to +127 and -127 exactly");
+    push_beat(1'b1, 1'b1, pack_header(make_header(FLAG_CHANNEL, FLAG_SIZE, 0, 1'b1, 1'b1, 1'b0, 128)));
+    for (int b = 0; b < length / 8; b++) begin
+      bit [47:0] data = '0;
+      for (int lane = 0; lane < 8; lane++) data[6 * lane +: 6] = 6'(stored[lane]);
+      push_beat(1'b1, 1'b0, data);
+    end
+    push_adds(0, limit);
+    push_adds(8, none);
+    llr_wait();
+    expect_flag(1'b0, "overwrites and adds that reach +-127 without a clamp");
+
+    $display("  overwrite +-127 over +-127, then fill passes over them");
+    push_adds(0, wide, 1'b1, 255);
+    push_beat(1'b1, 1'b1, pack_header(make_header(FLAG_CHANNEL, FLAG_SIZE, 0, 1'b1, 1'b0, 1'b1, 255)));
+    push_beat(1'b1, 1'b0, {8{6'd31}});
+    llr_wait();
+    expect_flag(1'b0, "an overwrite and a fill pass over bytes at +-127");
+    push_beat(1'b1, 1'b1, pack_header(make_header(FLAG_CHANNEL, FLAG_SIZE, 0, 1'b1, 1'b1, 1'b1, 255)));
+    push_beat(1'b1, 1'b0, {8{6'h20}});
+    llr_wait();
+    expect_flag(1'b0, "a fresh fill pass");
+
+    $display("  weights that clamp on an add to zero");
+    push_adds(0, wide, 1'b0, 255);
+    llr_wait();
+    expect_flag(1'b0, "adds of +-127 to zero");
+
+    $display("  lost_first bursts at +127: L values over rows never written, then L values and one beat more");
+    set_channel(FLAG_CHANNEL + 1, FLAG_BASE + size_rows(FLAG_SIZE));
+    push_burst_of(lost_first_header(FLAG_CHANNEL + 1, FLAG_SIZE, 128, 1'b1, 1'b0, 255), length / 8, {8{6'd31}});
+    llr_wait();
+    expect_flag(1'b0, "a lost_first burst's first L values");
+    push_burst_of(lost_first_header(FLAG_CHANNEL + 1, FLAG_SIZE, 128, 1'b1, 1'b0, 255), length / 8 + 1, {8{6'd31}});
+    llr_wait();
+    expect_flag(1'b1, "a lost_first burst's repetition that clamps");
+    clear_flag();
+
+    for (int bank = 0; bank < 8; bank++) begin
+      $display("  bank %0d: a clamp in each byte, +128 in bytes 0 and 2, -128 in bytes 1 and 3", bank);
+      for (int lane = 0; lane < 4; lane++) begin
+        push_clamp(bank, lane);
+        llr_wait();
+        expect_flag(1'b1, $sformatf("a clamp in bank %0d byte %0d", bank, lane));
+        clear_flag();
+      end
+    end
+
+    $display("  the flag holds while the block is idle, through reads and a write of 0");
+    push_clamp(3, 1);
+    llr_wait();
+    expect_flag(1'b1, "a clamp");
+    repeat (FLAG_STALE_CYCLES) @(negedge clk_core);
+    expect_flag(1'b1, $sformatf("%0d idle cycles", FLAG_STALE_CYCLES));
+    expect_flag(1'b1, "a read");
+    ring_write(REGISTER_STATUS, ~FLAG_CLEAR);
+    expect_flag(1'b1, "a write of 0");
+
+    $display("  the clamp's byte units keep their operands while idle, and must not set the flag again");
+    clear_flag();
+    repeat (FLAG_STALE_CYCLES) @(negedge clk_core);
+    expect_flag(1'b0, "a clear and idle cycles after a clamp");
+
+    sweep_clear();
+
+    $display("  ring reset alone leaves the flag, core reset clears it");
+    push_clamp(5, 2);
+    llr_wait();
+    reset_pulse("saturation: ring reset alone", 1'b0, 1'b1, RING_RESET_NS);
+    wait_out_of_reset();
+    expect_flag(1'b1, "a ring reset");
+    reset_pulse("saturation: core reset", 1'b1, 1'b0, CORE_RESET_NS);
+    wait_out_of_reset();
+    expect_flag(1'b0, "a core reset");
+
+    $display("  core reset 0 to 11 cycles after a clamping beat");
+    for (int delay = 0; delay < 12; delay++) begin
+      set_channel(FLAG_CHANNEL, FLAG_BASE);
+      push_clamp(6, delay % 4);
+      push_idle(delay);
+      llr_wait(0);
+      reset_pulse($sformatf("saturation: core reset %0d cycles after a clamp", delay), 1'b1, 1'b0, CORE_RESET_NS);
+      wait_out_of_reset();
+      expect_flag(1'b0, $sformatf("a core reset %0d cycles after a clamp", delay));
+    end
+  endtask
diff --git a/tb/README.rst b/tb/README.rst
index 5a679ed..cf81288 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -94,2 +94,16 @@ Requests that meet a discard
 
+Saturation flag
+  The model shows a clamp in ``STATUS`` bit 8 seven cycles after the edge that
+  sampled its beat. After a clear it cannot tell where in the request's time
+  the access took place, so it leaves bit 8 unchecked while a clamp near that
+  window may have survived, until a later clamp or clear makes it certain
+  again. An add to an unknown byte leaves it unchecked the same way. The
+  ``arith`` run checks its own outcomes besides. It places the access cycle
+  of a clear as for the requests that meet a discard, with a ``STATUS`` read
+  and one clamping beat swept over ``clk_core`` edges 1 to 16. The sweep is
+  timed from the ring edge two before the one that samples the request,
+  because the flag takes seven cycles. The first point that the read misses is
+  the clamp whose set falls at the edge of the access, and the clear must
+  leave the flag at 1 from that point on and at 0 before it.
+
 Runs
@@ -154,4 +168,11 @@ plusargs                     time    what it covers
                                      3, with the reset swept across the ring cycle
-``+test=arith``              0.1 s   All 64 LLRs at all 256 weights, sums at +127 and
-                                     -127, the -128 sum, repeated adds into both limits
+``+test=arith``              0.3 s   All 64 LLRs at all 256 weights, sums at +127 and
+                                     -127, the -128 sum, repeated adds into both limits;
+                                     the saturation flag: a clamp in each byte of each
+                                     bank (+128 and -128), none from sums of +-127,
+                                     overwrites, fill passes, clamped weights or a
+                                     fresh burst's first L values, the flag held over
+                                     3,000 idle cycles, reads and a write of 0, no set
+                                     from idle byte units after a clear, a read and a
+                                     clear swept against a clamp, each reset
 ``+test=workload``           0.3 s   A frame of 260 bursts with fill passes over 32
@@ -195,4 +216,2 @@ Not covered
   checked because the chains replace its drivers in the layout.
-- The saturation flag of revision A1: ``STATUS`` bit 8 is only checked to
-  read 0.
 - A ``LAST_HEAD_LO`` read in the cycle of an accepted header. No sweep aims
