HARQ combiner interface
=======================

This page gives what you see at the ports and in the registers of
``harq_combiner``. The behaviour behind them is in the specification
(``doc/specification.rst``).

Parameters
----------

=========  =======  ======================================================
name       value    meaning
=========  =======  ======================================================
NCHAN      48       channel table entries (16 to 48 accepted); 48 from the first synthesis
=========  =======  ======================================================

Ports
-----

==================  =====  ===  ==========  ============================================
port                width  dir  clock       use
==================  =====  ===  ==========  ============================================
``llr_valid``       1      in   clk_core    beat valid, no back-pressure
``llr_head``        1      in   clk_core    the beat is a header
``llr_data``        48     in   clk_core    header fields, or eight 6-bit LLRs, lane 0 in
                                            bits 5:0
``out_valid``       1      out  clk_core    output beat valid
``out_start``       1      out  clk_core    first output beat of a burst
``out_chan``        6      out  clk_core    channel of the beat
``out_value``       64     out  clk_core    eight 8-bit values, lane 0 in bits 7:0
``out_pos``         88     out  clk_core    eight 11-bit natural-order positions, lane 0
                                            in bits 10:0
``ring_in_valid``   1      in   clk_ring    ring beat from the upstream node
``ring_in_data``    48     in   clk_ring
``ring_out_valid``  1      out  clk_ring    ring beat to the downstream node
``ring_out_data``   48     out  clk_ring
``ring_node_id``    4      in   static      this copy's node number, a strap
``clk_core``        1      in               106 MHz core clock
``rst_core_n``      1      in   async       core reset, active low
``clk_ring``        1      in               20 MHz ring clock
``rst_ring_n``      1      in   async       ring reset, active low
``scan_en``         1      in   static      1 shifts the chains and opens clock gates
``scan_mode``       1      in   static      1 bypasses the reset synchronizers
``scan_in``         8      in   both        chain inputs; chain 7 is on clk_ring
``scan_out``        8      out  both        chain outputs (low in functional mode)
==================  =====  ===  ==========  ============================================

LLR inputs arrive 3.4 ns after ``clk_core``. Outputs are valid 3.8 ns before
the next edge. Ring ports have 20 ns against ``clk_ring``. All data on the
LLR and output ports is two's complement, and bit 0 is the least
significant.

LLR beats
---------

=============  ============  ===========================================
``llr_valid``  ``llr_head``  beat
=============  ============  ===========================================
0              any           idle; ``llr_data`` is ignored
1              1             header (fields in the specification)
1              0             data beat of the current burst
=============  ============  ===========================================

Ring beats
----------

======  =======  =============================================
bits    field    meaning
======  =======  =============================================
47:44   command  table below
43:40   node     target node of a request, source of an answer
39:32   address  register address
31:0    data     write data, read data or error code
======  =======  =============================================

=======  ============  =================================================
command  name          meaning
=======  ============  =================================================
0x1      read          request: read the register
0x2      write         request: write the data to the register
0x9      read answer   the register's value in data
0xA      write answer  the write took place; data is 0
0xF      error         the request failed; the code is in data
=======  ============  =================================================

Answers carry the request's address and this node's number. Any other
command, and every beat for another node, passes unchanged. Error codes:

====  ===============================================================
code  cause
====  ===============================================================
1     unmapped address, or a write to a read-only register
2     the core domain is in reset, or went into reset before answering
3     busy: this node already holds a request
====  ===============================================================

Registers
---------

All registers are 32 bits and in the ``clk_core`` domain. Bits not listed read
0 and ignore writes. "Clear" values are those after a core reset.

=========  ==================  ======  ===========================================
address    name                access  contents
=========  ==================  ======  ===========================================
0x00       ``ID``              R       31:16 0x4843, 15:8 0x00, 7:0 NCHAN
0x01       ``STATUS``          R, W1C  0: a burst is open (its header was
                                       accepted); 1: a beat is in the pipeline
                                       (a valid LLR beat of any kind in the
                                       input register, or an accepted data or
                                       fill beat in stages 2 to 8);
                                       8: reserved, reads 0 in A0 (saturation
                                       flag in A1, write 1 to clear)
0x02       ``DISCARD_HEADS``   R, W    15:0 discarded headers, holds at 0xFFFF;
                                       any write clears it
0x03       ``DISCARD_BEATS``   R, W    15:0 discarded data beats, holds at
                                       0xFFFF; any write clears it
0x04       ``LAST_HEAD_LO``    R       31:0 of the last accepted header; the read
                                       latches its bits 47:32 for ``LAST_HEAD_HI``
0x05       ``LAST_HEAD_HI``    R       15:0 bits 47:32 of the header latched by the
                                       last ``LAST_HEAD_LO`` read
0x06       ``LAST_DROP_LO``    R       31:0 of the held discarded header; the read
                                       latches ``LAST_DROP_HI`` and releases the
                                       hold
0x07       ``LAST_DROP_HI``    R       15:0 bits 47:32, 21:16 reasons 1 to 6 (bit
                                       15 + n for reason n), 31 a header was held,
                                       all as latched by the last ``LAST_DROP_LO``
                                       read
0x40 + c   ``CHAN[c]``         R, W    9:0 base row, 31 open; c from 0 to NCHAN-1
=========  ==================  ======  ===========================================

Every other address is unmapped. Writes to ``ID``, ``LAST_HEAD_LO``,
``LAST_HEAD_HI``, ``LAST_DROP_LO`` and ``LAST_DROP_HI`` fail with code 1.
A write to ``STATUS`` succeeds, and only its bit 8 reacts.

The discarded-header register holds the first header discarded after the last
``LAST_DROP_LO`` read (or after reset). Later discarded headers are counted
but not kept until you read it again. With no header held, a ``LAST_DROP_LO``
read returns the header held last (0 after reset), and ``LAST_DROP_HI`` then
shows that header's bits and reasons with bit 31 = 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - Two beats of one channel that touch one buffer word, at any distance
       (1, 2, 3 cycles forwarded, 3 with the read dropped, 4 and more from
       the SRAM)
     - Each sees the other's write, at every distance from 1 cycle up: the
       later beat combines with the earlier beat's result. The result is as
       if the beats were processed one at a time in arrival order.
   * - A fill beat right after a data beat, on the same word
     - The same: a non-fresh fill beat outputs the value written by the data
       beat.
   * - Two channels whose row ranges overlap
     - They share those words; each beat sees the other channel's writes as
       above.
   * - A ring write to ``CHAN[c]`` while a burst of channel c is in flight
     - The burst keeps the entry that its header saw at stage 2 for all its
       beats. A header that reaches stage 2 in the core cycle of the write
       sees the old entry; the core cycle of a ring access is not visible at
       the ports, so for you the order of a header and a write that overlap
       in time is free.
   * - ``LAST_HEAD_LO`` then ``LAST_HEAD_HI`` while headers keep arriving
     - Both words come from one header, whatever headers arrive between the
       two reads. A header accepted in the cycle of the LO read is not the
       one latched.
   * - ``LAST_HEAD_HI`` with no LO read
     - The bits latched by the last LO read (0 after reset).
   * - ``LAST_DROP_LO`` and a discarded header in one cycle
     - The read releases the hold in that cycle, so the header discarded
       then is kept; the LO read returns what was held before it.
   * - A write to a counter and an event in one core cycle
     - The write wins: the counter reads 0 after.
   * - A second request while one is outstanding
     - Answered at once with error 3; the first goes on.
   * - A request while the core is in reset
     - Error 2, with nothing done, in the request's own slot, or in a later
       slot for a request taken in the first three ``clk_ring`` edges of the
       reset.
   * - Core reset during an outstanding request
     - Error 2, unless the answer had already reached the ring side. A write
       that took place is cleared by the reset anyway.
   * - Ring reset during an outstanding request
     - No answer. The access may or may not have taken place (order free),
       including the latch and release of a LO read.
