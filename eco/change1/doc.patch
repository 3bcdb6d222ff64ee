diff --git a/doc/interface.rst b/doc/interface.rst
index b6646f0..fb4d6b8 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -109,8 +109,8 @@ address    name                access  contents
                                        (a valid LLR beat of any kind in the
                                        input register, or an accepted data or
                                        fill beat in stages 2 to 8);
-                                       8: reserved, reads 0 in A0 (saturation
-                                       flag in A1, write 1 to clear)
+                                       8: reserved, reads 0 (saturation flag
+                                       in revision A1)
 0x02       ``DISCARD_HEADS``   R, W    15:0 discarded headers, holds at 0xFFFF;
                                        any write clears it
 0x03       ``DISCARD_BEATS``   R, W    15:0 discarded data beats, holds at
diff --git a/doc/specification.rst b/doc/specification.rst
index 07d7f95..d9c6589 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -52,19 +52,20 @@ Header beat
 A beat with ``llr_valid`` = 1 and ``llr_head`` = 1 is a header. Its fields in
 ``llr_data`` are:
 
-===========  ========  ====================================================
-bits         field     meaning
-===========  ========  ====================================================
-5:0          channel   channel number, below NCHAN
-9:6          size      FEC block size code, 0 to 11 (table below)
-20:10        start     circular-buffer position of lane 0 of the first beat
-21           ir        1 for incremental redundancy, 0 for chase
-22           first     1 for the first transmission of a packet
-23           fill      1 for a fill burst (needs ir = 1)
-31:24        weight    unsigned, 32 is a gain of 1.0
-47:32        reserved  captured and read back; bit 32 is ``lost_first`` in
-                       revision A1 and is ignored in A0
-===========  ========  ====================================================
+===========  ==========  ==================================================
+bits         field       meaning
+===========  ==========  ==================================================
+5:0          channel     channel number, below NCHAN
+9:6          size        FEC block size code, 0 to 11 (table below)
+20:10        start       circular-buffer position of lane 0 of the first beat
+21           ir          1 for incremental redundancy, 0 for chase
+22           first       1 for the first transmission of a packet
+23           fill        1 for a fill burst (needs ir = 1)
+31:24        weight      unsigned, 32 is a gain of 1.0
+32           lost_first  1 when the first transmission of the packet was
+                         lost, so that this burst starts the packet
+47:33        reserved    captured and read back
+===========  ==========  ==================================================
 
 A header is discarded, together with every data beat up to the next header,
 when any of these holds:
@@ -85,8 +86,9 @@ when 3 holds. Each discarded header adds one to the discarded-header counter,
 and each data beat that follows a discarded header, or that comes after reset
 before any header was accepted, adds one to the discarded-beat counter. The
 first header discarded after your last ``LAST_DROP_LO`` read is kept with its
-reasons until you read it (interface, Registers). The reserved bits play no
-part in the checks.
+reasons until you read it (interface, Registers). Bits 47:32, ``lost_first``
+included, play no part in the checks, and they are read back with the rest of
+the header.
 
 FEC block sizes
 ---------------
@@ -178,8 +180,9 @@ Combining
 ---------
 
 Each buffer position holds an 8-bit two's-complement soft value. The header
-decode forms ``fresh`` from the header: in revision A0, ``fresh`` = ``first``;
-in revision A1, ``fresh`` = ``first`` or ``lost_first``.
+decode forms ``fresh`` = ``first`` or ``lost_first``, so a burst with
+``lost_first`` = 1 is combined exactly as a first transmission, and one with
+``lost_first`` = 0 as in revision A0.
 
 A data burst with ``fresh`` = 1 starts a new packet on its channel. Its first
 L values overwrite the buffer, and any later repetition adds to them. So a
@@ -211,7 +214,8 @@ every fresh burst that carries fewer than L values must be followed, before
 any later burst of that packet on the channel, by a fresh fill burst over
 exactly the positions that it left out: with C = 8 × (its number of data
 beats), the fill starts at (start + C) mod L and has (L - C) / 8 beats. Then
-every position of the packet has been written once since ``first``.
+every position of the packet has been written once since the packet's first
+fresh burst.
 
 This is an interface rule, and the block cannot detect a breach. The
 outcome of each breach is fixed by the rules above:
@@ -409,8 +413,8 @@ While ``rst_core_n`` is low, and until its internal reset ends:
 - every beat in the pipeline is lost and gives no output;
 - the burst context, the channel table (every entry closed, base 0), the
   counters, the last-header registers and the status register are cleared;
-- the SRAM contents are kept, so a channel's next packet must start with
-  ``first`` = 1;
+- the SRAM contents are kept, so a channel's next packet must start with a
+  fresh burst;
 - the ring node goes on passing beats, and answers its requests with code 2.
 
 The first LLR beat that counts is the one sampled at the third rising edge
@@ -462,7 +466,7 @@ Revision A1
 -----------
 
 The second stepping changes only Metal1 to Metal5 and Via1 to Via4 of the
-routed A0 layout, using spare cells:
+routed A0 layout, using spare cells. It carries two changes:
 
 1. Header bit 32 becomes ``lost_first``. A burst with ``lost_first`` = 1 is
    fresh, so its first L values overwrite.
@@ -470,11 +474,22 @@ routed A0 layout, using spare cells:
    clamps (a sum above 127 or below -127, the -128 case included) in a byte
    that is added and written, and cleared by writing 1 to it.
 
-The A0 RTL prepares both: the header's reserved bits are captured with the
-burst context and read back, ``fresh`` is formed at the header decode, each
-byte combine unit keeps a clamp net qualified by the byte being added and
-written, and the status bit has a kept holding flop on an ungated clock leaf.
-In A0 that bit reads 0.
+The second change still awaits approval, so the first one can tape out alone:
+
+========  ===========
+revision  changes
+========  ===========
+ECO1      1
+A1        1 and 2
+========  ===========
+
+This document describes revision ECO1. ``STATUS`` bit 8 reads 0 as in A0.
+
+The A0 RTL prepares both changes: the header's reserved bits are captured
+with the burst context and read back, ``fresh`` is formed at the header
+decode, each byte combine unit keeps a clamp net qualified by the byte being
+added and written, and the status bit has a kept holding flop on an ungated
+clock leaf.
 
 You build the revision in two stages on the routed A0 database, ``make eco1``
 for change 1 and ``make a1`` for change 2 on top of it, and ``make
