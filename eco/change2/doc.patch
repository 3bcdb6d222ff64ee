diff --git a/doc/interface.rst b/doc/interface.rst
index fb4d6b8..83ddef7 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -109,8 +109,9 @@ address    name                access  contents
                                        (a valid LLR beat of any kind in the
                                        input register, or an accepted data or
                                        fill beat in stages 2 to 8);
-                                       8: reserved, reads 0 (saturation flag
-                                       in revision A1)
+                                       8: ``saturated``, sticky, set when a
+                                       combine clamps (specification,
+                                       Saturation flag); write 1 to clear
 0x02       ``DISCARD_HEADS``   R, W    15:0 discarded headers, holds at 0xFFFF;
                                        any write clears it
 0x03       ``DISCARD_BEATS``   R, W    15:0 discarded data beats, holds at
@@ -177,6 +178,12 @@ Where requests meet
        then is kept; the LO read returns what was held before it.
    * - A write to a counter and an event in one core cycle
      - The write wins: the counter reads 0 after.
+   * - A write of 1 to ``STATUS`` bit 8 and a set of the flag at one edge
+     - The set wins and the flag stays 1, so no clamp is lost. The write's
+       edge is the one that ends its core access cycle.
+   * - A ``STATUS`` read and a set of the flag at one edge
+     - The read returns the flag as it stood before that edge. The next read
+       shows the set.
    * - A second request while one is outstanding
      - Answered at once with error 3; the first goes on.
    * - A request while the core is in reset
diff --git a/doc/specification.rst b/doc/specification.rst
index d9c6589..add8500 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -228,6 +228,31 @@ outcome of each breach is fixed by the rules above:
 A chase packet (``ir`` = 0) cannot use a fill burst. Its later transmissions
 must carry no position that its fresh burst left out.
 
+Saturation flag
+~~~~~~~~~~~~~~~
+
+Bit 8 of ``STATUS``, ``saturated``, tells you that a combine has clamped
+since you last cleared it. It is set when an add clamps (a sum above +127 or
+below -127, the sum -128 included) in a byte that a data beat adds and
+writes. A byte that a beat overwrites (the first L values of a fresh burst)
+never sets it, and neither does a fill pass, because a non-fresh fill writes
+nothing and a fresh fill writes zero. Nor does the clamp of the weighted value
+v, which is part of weighting.
+
+A data beat sampled at rising edge e of ``clk_core`` reaches the combine stage
+between edges e+5 and e+6. Each bank registers the OR of the clamps of its
+four bytes at edge e+6, counting only a valid beat in the combine stage,
+because the byte units keep the operands of their last beat while the bank is
+idle. The flag takes the OR of the eight bank bits at edge e+7, and holds
+while the block is idle. The bank registers have no reset: they take 0 during
+a core reset, since no beat is valid then, so a beat that a core reset cuts
+off never sets the flag.
+
+Writing ``STATUS`` with bit 8 = 1 clears the flag at the edge that ends the
+core access cycle. Writing 0 there leaves it. A core reset clears it, and a
+ring reset alone leaves it, as for every core register (Resets). Bits 0 and 1
+of ``STATUS`` are as in revision A0.
+
 Soft buffer
 -----------
 
@@ -483,7 +508,7 @@ ECO1      1
 A1        1 and 2
 ========  ===========
 
-This document describes revision ECO1. ``STATUS`` bit 8 reads 0 as in A0.
+This document describes revision A1, with both changes.
 
 The A0 RTL prepares both changes: the header's reserved bits are captured
 with the burst context and read back, ``fresh`` is formed at the header
