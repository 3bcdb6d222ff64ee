ECO1 on the routed A0 layout
============================

Run ``eco-eco1`` applies change 1 of revision A1 (``lost_first`` joins
``fresh``) to the routed A0 database with ``make eco1``, and proves the result
with ``make equiv-eco1``. It was developed on a copy of the A0 layout of run
``route-7`` and then run unchanged on the A0 layout rebuilt with the new spare
clusters, each of one high tie, an inverter, a nand2, a nor2, an a21oi, a
one-fold buffer and a scan flop (``build/flow/final.def``, SHA-256 starting
ecdfcfa37c62e5e3). The figures below are from that second run.

What the stage did
------------------

The stage finds ``u_input.context_fresh_q``, ``u_input.in_data_q[22]``
(``first``) and ``u_input.in_data_q[32]`` (``lost_first``) by their output
nets, and walks the data cone of the fresh register. Only the o21ai that
drives its D pin feeds that register alone. ``first`` reaches that gate
through ``_19977_``, a nand2 with the header strobe, whose output also feeds
``context_header_q[22]``. The stage therefore forms ``first`` or
``lost_first`` on two spares and copies ``_19977_`` onto a spare nand2 that
reads it, and the o21ai's B1 pin moves to the copy. ``context_header_q[22]``
keeps ``first`` alone.

=================  ========  ============================  ================
spare              kind      role                          place (um)
=================  ========  ============================  ================
spare_82_nor2_1    nor2_1    ``first`` nor ``lost_first``  310.08, 822.15
spare_83_inv_1     inv_1     ``fresh``                     399.60, 822.15
spare_83_nand2_1   nand2_1   copy of ``_19977_``           401.28, 822.15
=================  ========  ============================  ================

Nine nets were touched and routed again: the three new ones, the two header
bits and the strobe (one new load each), ``_01384_`` (one load fewer), and
the tie nets of clusters 82 and 83. The router reported 0 violations,
``check_antennas`` found none, and no net needed a repeater. On the copy of
``route-7`` the same stage took three spares of cluster 132 and touched
eight nets. The DEF comparison with the start found no cell added, removed or
moved, and no other net changed.

Timing
------

The flow's own timing (``flow/eco_timing.tcl``) extracts the routed wires
once a corner, with the capacitance 12% up at the slow corner and 12% down at
the fast one. The A0 figures come from the same script on the A0 database.

=====  ======  ================  ================  ===============  ===============
mode   corner  setup WNS, A0     setup WNS, ECO1   hold WNS, A0     hold WNS, ECO1
=====  ======  ================  ================  ===============  ===============
func   slow    +0.737            +0.737            +0.229           +0.227
func   typ     +3.449            +3.449            +0.126           +0.126
func   fast    +4.171            +4.171            +0.064           +0.064
shift  slow    +2.861            +2.861            +0.229           +0.227
shift  typ     +5.536            +5.535            +0.126           +0.126
shift  fast    +7.000            +7.000            +0.064           +0.064
=====  ======  ================  ================  ===============  ===============

The worst path through the new nets ends at the fresh register, with
+6.69 ns of setup slack at the slow corner and +0.40 ns of hold slack at the
fast one, so no spare had to be turned down for timing. No net breaks a slew,
load or fanout limit.

Checks
------

``make equiv-eco1`` proves the functional netlist equal to the netlist that
synthesis makes of the ECO1 sources, register by register with scan held off
(EQUIVALENT, exit 0, no renamed register). The same job with the A0 placed
netlist as candidate gave NOT-EQUIVALENT (exit 1). The GDS check finds nothing
on TopMetal2 and no TopMetal1 outside the supply pins.

The sign-off groups of ``signoff/harq_combiner_eco1.toml``:

==============================================  ======  =============================================
``--only``                                      result  figures
==============================================  ======  =============================================
``frozen,equiv,rtl,structure``                  PASS    0 cells added, removed, resized or moved;
                                                        9 nets rerouted
``timing``                                      PASS    setup +0.740 ns, hold +0.092 ns
``placement,routing,antenna,grid``              PASS    wire length 2,230,600 um
==============================================  ======  =============================================

The ``rtl`` check rests 22 of 16,578 compare points (the input stage's
weighted values, outside the change) on random cycles, as it notes. On the
copy of ``route-7`` the same groups passed too, but ``frozen`` failed once
``build/flow`` had been laid out again, since it compares with that DEF.

Weak points
-----------

- The stage copies one level of shared logic between ``first`` and the
  register's own cone. A rebuilt netlist in which ``first`` reaches that cone
  through two shared gates stops the stage with an error rather than building
  a wrong ECO.
- The corners' capacitance is scaled from one nominal extraction, as for the
  hand-off views; the wire resistance is not scaled.
- The frozen check compares with ``build/flow/final.def``. When A0 is laid
  out again, ECO1 and A1 have to be run again before that check means
  anything, which ``make eco1`` does, since its stamp holds the A0 database.
