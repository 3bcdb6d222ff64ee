diff --git a/design.json b/design.json
index 9e0da95..e50176f 100644
--- a/design.json
+++ b/design.json
@@ -50,7 +50,9 @@
    "model/harq_model.sv",
    "tb/harq_tb.sv"
   ],
-  "inc": [],
+  "inc": [
+   "tb"
+  ],
   "data": [
    "tests/cases"
   ],
diff --git a/tb/harq_tb.sv b/tb/harq_tb.sv
index 86421f4..01a1941 100644
--- a/tb/harq_tb.sv
+++ b/tb/harq_tb.sv
@@ -344,6 +344,8 @@ module harq_tb;
     header.fill = fill;
     header.weight = weight;
     header.reserved = random32();
+    // Leave lost_first (bit 32) clear, so that first alone makes a burst fresh
+    header.reserved[0] = 1'b0;
     return header;
   endfunction
 
@@ -1830,6 +1832,8 @@ module harq_tb;
     if (longest_run < 100) report_error("no long run of output beats");
   endtask
 
+  `include "harq_tb_lost_first.svh"
+
   //--------------------------------------------------------------------------
   // Run
 
@@ -1900,7 +1904,10 @@ module harq_tb;
 
     case (test_name)
       "traffic": test_traffic();
-      "repeat": test_repeat();
+      "repeat": begin
+        test_repeat();
+        test_lost_first();
+      end
       "sizes": test_sizes();
       "packets": test_packets();
       "forward": test_forward();
diff --git a/tb/harq_tb_lost_first.svh b/tb/harq_tb_lost_first.svh
new file mode 100644
index 0000000..58edd97
--- /dev/null
+++ b/tb/harq_tb_lost_first.svh
@@ -0,0 +1,74 @@
+// Revision A1 cases: lost_first
+
+  function automatic header_t lost_first_header(int channel, int size, int start, bit ir, bit fill, int weight);
+    header_t header = make_header(channel, size, start, ir, 1'b0, fill, weight);
+    header.reserved[0] = 1'b1;
+    return header;
+  endfunction
+
+  // Read back every position of the channel's codeword
+  function automatic void push_read_back(int channel, int size);
+    push_burst(make_header(channel, size, 0, 1'b1, 1'b0, 1'b1, 0), size_length(size) / 8);
+  endfunction
+
+  task automatic test_lost_first();
+    int base = 400;
+    header_t header;
+    $display("TEST lost_first: bursts whose first transmission was lost start the packet again");
+    for (int size = 0; size < SIZE_CODES; size++) begin
+      set_channel(20 + size, base);
+      base += size_rows(size);
+    end
+
+    for (int size = 0; size < SIZE_CODES; size++) begin
+      int channel = 20 + size;
+      int length = size_length(size);
+      int beats = length / 8;
+      $display("  N_EP %0d: lost_first over stored values, repetition of two from start 0", SIZE_N_EP[size]);
+      push_burst(make_header(channel, size, 0, 1'b1, 1'b1, 1'b0, 64), beats);
+      push_burst(lost_first_header(channel, size, 0, 1'b1, 1'b0, 200), 2 * beats);
+      push_read_back(channel, size);
+
+      $display("  N_EP %0d: chase burst with lost_first, 200 values from start 100", SIZE_N_EP[size]);
+      push_burst(make_header(channel, size, 0, 1'b0, 1'b0, 1'b0, 255), beats);
+      push_burst(lost_first_header(channel, size, 100, 1'b0, 1'b0, 32), 25);
+      push_read_back(channel, size);
+
+      $display("  N_EP %0d: first and lost_first together from start L-13", SIZE_N_EP[size]);
+      header = lost_first_header(channel, size, length - 13, 1'b1, 1'b0, 90);
+      header.first = 1'b1;
+      push_burst(header, beats + 3);
+      push_read_back(channel, size);
+
+      $display("  N_EP %0d: fresh fill with lost_first, then lost_first = 0 adds", SIZE_N_EP[size]);
+      push_burst(lost_first_header(channel, size, 8, 1'b1, 1'b1, 0), 4);
+      header = make_header(channel, size, 5, 1'b1, 1'b0, 1'b0, 40);
+      header.reserved = 16'hFFFE;
+      push_burst(header, beats);
+      push_read_back(channel, size);
+      llr_throttle(256);
+    end
+    llr_wait();
+
+    $display("  lost_first header read back through LAST_HEAD_LO and LAST_HEAD_HI");
+    header = lost_first_header(20, 0, 3, 1'b1, 1'b0, 32);
+    header.reserved[15:1] = 15'h5A5A;
+    push_burst(header, 2);
+    llr_wait();
+    ring_check(REGISTER_LAST_HEAD_LO);
+    ring_check(REGISTER_LAST_HEAD_HI);
+
+    $display("  discarded lost_first headers: start at L, fill with ir = 0, closed channel");
+    ring_check(REGISTER_LAST_DROP_LO);
+    push_burst(lost_first_header(20, 0, 144, 1'b1, 1'b0, 32), 3);
+    push_burst(lost_first_header(21, 1, 0, 1'b0, 1'b1, 32), 3);
+    set_channel(22, 600, 1'b0);
+    push_burst(lost_first_header(22, 2, 0, 1'b1, 1'b0, 32), 3);
+    llr_wait();
+    check_drop(1'b1);
+    ring_check(REGISTER_DISCARD_HEADS);
+    ring_check(REGISTER_DISCARD_BEATS);
+    push_read_back(20, 0);
+    push_read_back(21, 1);
+    llr_wait();
+  endtask
diff --git a/tb/README.rst b/tb/README.rst
index 2431396..5a679ed 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -12,2 +12,4 @@ an unknown byte stays unknown, and a fresh overwrite or a fresh fill makes it
 known. An output lane with an unknown value is not compared, but its tag is.
+Headers leave ``lost_first`` at 0 unless a case sets it, so that the A0 cases
+keep their meaning.
 
@@ -107,6 +109,11 @@ plusargs                     time    what it covers
 ``+test=traffic +seed=2``    0.2 s   The same with other packets and node number
-``+test=repeat``             0.2 s   Every block size: fresh bursts with repetition of
+``+test=repeat``             0.5 s   Every block size: fresh bursts with repetition of
                                      two and three, partial wraps from start 100 and
                                      L-13, unaligned starts across the wrap, fresh
-                                     subpackets at unaligned starts with their fill
+                                     subpackets at unaligned starts with their fill;
+                                     ``lost_first`` bursts over stored values with
+                                     repetition of two, 200 values from start 100,
+                                     with ``first``, as a fill, and ``lost_first`` = 0
+                                     adding; ``lost_first`` headers read back and
+                                     discarded
 ``+test=sizes``              0.2 s   Every block size: the tag of every position at
@@ -168,3 +175,3 @@ simulator the kit's cell models:
    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module harq_tb \
-     -Mdir build/tb/obj -j 4 -o harq_tb \
+     -Mdir build/tb/obj -j 4 -o harq_tb +incdir+tb \
      model/harq_model.sv tb/sram_model.sv -v $K/sg13g2_udp.v -v $K/sg13g2_stdcell.v \
@@ -188,5 +195,4 @@ Not covered
   checked because the chains replace its drivers in the layout.
-- Revision A1: ``lost_first`` and the saturation flag. The model has the
-  switch, but no run sets it, and the runs only check that bit 32 has no
-  effect and that ``STATUS`` bit 8 reads 0.
+- The saturation flag of revision A1: ``STATUS`` bit 8 is only checked to
+  read 0.
 - A ``LAST_HEAD_LO`` read in the cycle of an accepted header. No sweep aims
