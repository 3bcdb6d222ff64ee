m512-1: floorplan, tree and global routes of the derivative with 512-word SRAMs
===============================================================================

``make MEMORY=m512 THREADS=8 route`` on the working tree of commit f1c0bb0 (the settings as
committed there), after trials judged at placement and global routing in the same folder. Each
trial changed one thing for a cause read in the one before.

Trials
------

========================================  ==========  =======  ==========  ===================================
floorplan and tree                        row area    spares   GR over     result
========================================  ==========  =======  ==========  ===================================
channel 140 (31 rows), end rows 209 um    961,995     214      -           row density 0.46; end rows cut
channel 140, end rows 123.4 um            888,261     204      -           channel cut next
channel 122 (26 rows), gaps 40 um         763,964     184      -           tree stage: 139 ps at typical
+ sink clusters of at most 150 um         763,964     184      6,000       tree passes; gaps N2/S1 full
+ units held to the end columns           -           -        -           placer: GPL-0301, 111% outside
gaps 80 um                                763,964     184      -           tree stage: 246 ps at typical
+ repair_clock_nets, 300 um               -           -        -           latency 2.9 ns, skew 3.9 ns
+ buffer spacing 200 um                   -           -        13          latency 3.25 ns, WNS -0.26 at GR
+ buffer spacing 500 um                   763,964     184      3           kept: WNS +0.79 at GR
========================================  ==========  =======  ==========  ===================================

(Spares: lattice sites at the floorplan. GR over: tracks over capacity at the end of global
routing.)

With 40 um gaps the overflow stood in the three gaps between N2 and S1, at 93% and more of the
vertical capacity over their whole height. 395 nets had pins in both channels between x = 330 and
2970 um, of the position, steering, tag, input and output units, whose cells the placer puts
between the banks of both channels. Holding the named cells of those units to the end columns
with regions failed, because the placer keeps a region for its own cells alone. The gaps were
widened to 80 um instead, which the end columns' white space paid for.

The tree builder grouped the banks' clock gates of both channels under one leaf, up to 600 um
from it (``u_bank_4.u_combine_gate`` 880 um from ``clkbuf_leaf_1``, 299 ps at the slow corner).
Bounding a cluster to 150 um was not enough once the gaps moved; a buffer at least every 500 um
was.

Kept layout
-----------

::

  die_um 3299.52 x 1663.20    core_um 3279.36 x 1640.52    utilization 0.5297
  channel_south_um 98.28      channel_north_um 98.28       end_rows_um 483.84
  row_area_um2 763964         spare_sites 184              row_density 0.5753
  spare area 22105 um2 of 497960 um2 of cells, 4.44%   (217 flops, 186 gate clusters)

=================  =========  =========  =========  ==========
stage              WNS, ns    hold, ns   overflow   cells
=================  =========  =========  =========  ==========
placement          +0.79      -0.67      -          design area 2,977,420 um² (55%)
tree               -0.44      +0.01      -          20 levels, 761 leaves of 6.22 sinks
tree repair        +0.70      +0.10      -
global route       +0.79      +0.10      3 tracks
final, slow        +0.784     +0.276     -          router: 0 violations
final, fast        +4.370     +0.084     -
=================  =========  =========  =========  ==========

Tree at the tree stage (``reports/tree_record.txt``): clk_core wire 126.5 mm by the builder's
estimate; register and gate clock pins at 1.254 to 2.401 ns at slow (mean 2.274, skew 1.147),
slew at most 172.0 ps at slow, 114.5 ps at typical and 76.7 ps at fast; SRAM lead at slow 1.237
to 1.568 ns (mean 1.411), at fast 0.470 to 0.705 ns; hold into the SRAMs +0.608 ns at slow and
+0.188 ns at fast. Scan: seven chains of 664 to 666 flops on clk_core and one of 154 on
clk_ring.

Path classes at the slow corner (``make MEMORY=m512 path-classes``): read data into
``read_data_q`` +1.882 ns (bank 3, high half), combine +3.429, into the SRAM pins +2.248, other
register paths +0.784 (``u_input.beat_position_q`` to ``u_steer_in.row_q``), hold into the SRAM
pins +0.932.

Unchecked here: the spare share on the routed DEF and the congestion map of the kept layout are
in ``signoff-m512-1``.
