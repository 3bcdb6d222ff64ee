A1 on the ECO1 layout
=====================

Run ``eco-a1`` applies change 2 of revision A1 (the sticky saturation flag on
STATUS bit 8) to the ECO1 database of run ``eco-eco1`` with ``make a1``, and
proves the result with ``make equiv-a1``. Like ECO1 it was developed on a
copy of the ``route-7`` layout and then run unchanged on the A0 layout rebuilt
with the new spare clusters (``build/flow/final.def``, SHA-256 starting
ecdfcfa37c62e5e3). The figures below are from that second run.

What the stage did
------------------

The stage finds the eight banks by their kept clamp nets
(``u_bank_N.g_byte[k].u_combine.saturated``), each bank's
``combine_valid_q`` and the status flag's register ``status_reserved_q`` by
their output nets, and checks that the flag's D pin is on the kept net
``status_reserved_next``. For each bank it takes a spare flop on an ungated
``clk_core`` leaf, whose reset stays tied off and whose clock and scan chain
stay as they are, and sets its D pin to ``valid and (c0 or c1 or c2 or c3)``,
built as ``a21oi(nor2(c0, c1), nor2(c2, c3), inv(valid))``. A tree of nor2
and nand2 gathers the eight flags from the east end, and
``nand2(inv(status_reserved_next), nor8)`` feeds the status register, so that
a clamp in the cycle of a clear sets the flag again.

==============================  ==========  =====================
spare flop                      bank flag   place (um)
==============================  ==========  =====================
spare_85_sdfrbpq_1              bank 0      589.20, 825.93
spare_122_sdfrbpq_1             bank 1      1008.24, 897.75
spare_94_sdfrbpq_1              bank 2      1427.28, 825.93
spare_97_sdfrbpq_1              bank 3      1706.64, 825.93
spare_52_sdfrbpq_1              bank 4      635.76, 754.11
spare_23_sdfrbpq_1              bank 5      961.68, 682.29
spare_61_sdfrbpq_1              bank 6      1473.84, 754.11
spare_63_sdfrbpq_1              bank 7      1660.08, 754.11
==============================  ==========  =====================

In all, 51 spares were used: 8 flops, 21 nor2, 9 inverters, 8 a21oi, 3 nand2
and 2 buffers. Each cell's place is in ``reports/eco_change2.tsv`` of the
revision's flow folder. Two new nets of the flag tree were longer than the
350 um that a one-fold gate drives, and each was led through the spare buffer
nearest its driver: ``a1_flags_0_2`` (493 um) and ``a1_flags_1_0`` (929 um).
The spare buffers of the rebuilt A0 layout are one-fold (``buf_1``), and the
929 um net loads its buffer with 0.20 pF of the 0.30 pF limit at the slow
corner, with a 1.03 ns slew. The stage map of spare flops to RTL registers is
``eco_registers.tsv``.

The stage touched 118 nets. The router also shifted the wires of five nets it
had not been asked to route (``_03068_``, ``_03171_``, ``_04409_``,
``_04688_``, ``net9557``) to make room, on Metal2 to Metal5 only. It reported
0 violations, and ``check_antennas`` found none. The DEF comparison with ECO1
found no cell added, removed or moved.

Timing
------

Figures are the flow's own, as in ``eco-eco1``.

=====  ======  ================  ==============  ===============  =============
mode   corner  setup WNS, ECO1   setup WNS, A1   hold WNS, ECO1   hold WNS, A1
=====  ======  ================  ==============  ===============  =============
func   slow    +0.737            +0.737          +0.227           +0.227
func   typ     +3.449            +3.450          +0.126           +0.125
func   fast    +4.171            +4.171          +0.064           +0.064
shift  slow    +2.861            +2.861          +0.227           +0.227
shift  typ     +5.535            +5.535          +0.126           +0.125
shift  fast    +7.000            +7.000          +0.064           +0.064
=====  ======  ================  ==============  ===============  =============

The worst path through the new nets runs from ``u_bank_5.write_data_q[18]``
through the byte adder and clamp 2 of bank 5 to the bank's flag flop, with
+1.78 ns of setup slack at the slow corner::

  u_bank_5.write_data_q[18]$_DFF_PP0_/Q   0.78   2.59 v
  spare_26_nor2_1/Y                      0.59   8.39 ^
  spare_23_a21oi_1/Y                     0.29   8.67 v
  spare_23_sdfrbpq_1/D                          8.67  slack +1.78

The nor2 of clamps 2 and 3 stands by those clamps, 280 um from the flop,
which costs 0.59 ns on the way. The flag tree's worst path, from the bank 7
flop to the status register, keeps +5.15 ns. The least hold slack through
the new nets is +0.26 ns at the fast corner. No spare was turned down for
timing, and no net breaks a slew, load or fanout limit.

Checks
------

``make equiv-a1`` proves the functional netlist equal to the netlist that
synthesis makes of the A1 sources, register by register with scan held off
(EQUIVALENT, exit 0). The proof pairs the eight ``saturation_q`` registers
with the spare flops of the map and no others, as ``tools/eco_pairs.py``
checks. With the flops of banks 0 and 1 swapped in the map that check failed
on four differences, and the A1 reference against the ECO1 netlist gave no
answer (exit 2, a register without a partner), which fails too.
``make scan-sim`` shifts 512 bits through each chain of the A1 netlist with
no failure (the chains keep their 658 or 659 flops on ``clk_core`` and 146
on ``clk_ring``), and ``make xcheck`` on the A1 netlist finds no unknown control
output after reset (61 checks). The floorplan, spare and scan checks and the
route-layer check pass on the A1 DEF.

The sign-off groups of ``signoff/harq_combiner_a1.toml``:

==============================================  ======  =============================================
``--only``                                      result  figures
==============================================  ======  =============================================
``frozen,equiv,rtl,structure``                  PASS    0 cells added, removed, resized or moved;
                                                        132 nets rerouted since A0
``timing``                                      PASS    setup +0.741 ns, hold +0.092 ns
``placement,routing,antenna,grid``              PASS    wire length 2,238,700 um
==============================================  ======  =============================================

The ``rtl`` check rests 26 of 16,602 compare points (the input stage's
weighted values) on random cycles, as it notes.

Weak points
-----------

- Each spare is the nearest by the summed distance to the pins it joins, so
  a gate between two far points stands at one end. The slowest path above
  comes from that, and it still meets timing by 1.78 ns.
- A long net gets its buffer by distance alone. The timing after routing is
  the only check of that choice.
- The checker does not believe hints, so the map cannot steer the proof. It
  serves as a check on the proof's own pairs instead.
- The saturation flops have no reset, as in the RTL, and take a known value
  one clock after ``combine_valid_q`` is reset.
