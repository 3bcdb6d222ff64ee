Integration notes
=================

``harq_combiner`` is a hard block for the uplink chip, which places six
copies, one per sector-carrier. This page tells you what the chip must give
each copy and what it can rely on. Ports and registers are in
``doc/interface.rst``.

Placement and pins
------------------

The block is a rectangle of 3129.6 x 1576.3 um (run ``route-8``), to be
placed with its long side west to east. Its signal pins are on Metal2 at the
north and south edges and on Metal3 at the west and east edges:

=====  ==========================================================
edge   pins
=====  ==========================================================
west   ``llr_*``, from the detector, which should abut this edge
east   ``out_*``, to the CTC decoder
north  ``ring_*`` and ``ring_node_id``, above the west end
south  ``clk_core``, ``clk_ring``, ``rst_core_n``, ``rst_ring_n``,
       ``scan_*``
=====  ==========================================================

Tie ``ring_node_id`` to the copy's node number with tie cells beside the
block. The ring enters at ``ring_in_*`` and leaves at ``ring_out_*``, so the
copies are chained north of the row of blocks.

Power
-----

The block's supply pins are its TopMetal1 stripes, ``VDD`` and ``VSS``, which
run north to south over the whole block. Join them from the chip's TopMetal2
grid, which must cross every stripe. The block draws nothing on TopMetal2,
and signals stay on Metal1 to Metal5. Static drop inside the block is 0.17%
on VDD and 0.14% on VSS when every stripe is fed (run ``signoff-5``), so
almost all of the 3% budget is left to the chip's grid.

For the chip's supply and thermal budget, take the SRAMs' power from the
count of the workload's accesses, not from sign-off's ``power_mw``, which
prices each SRAM access at about a third of its energy (specification, SRAM
power by access count). With the counted SRAMs, at the typical corner and
the specification's workload (sign-off of run ``release-7``, counts of run
``sram-power-1``):

==============================  ==========  ==========  ==========  ===========
layout                          SRAMs       the rest    one copy    six copies
==============================  ==========  ==========  ==========  ===========
A0, ECO1, A1                    25.77 mW    28.22 mW    53.99 mW    323.9 mW
                                            to 28.26    to 54.03    to 324.2
compact derivative, revisions   25.78 mW    28.70 mW    54.48 mW    326.9 mW
                                            to 28.74    to 54.52    to 327.1
``lp``                          25.77 mW    26.06 mW    51.83 mW    311.0 mW
g125 at 125 MHz, revisions      30.14 mW    33.18 mW    63.32 mW    379.9 mW
                                            to 33.23    to 63.37    to 380.2
derivative m512                 19.20 mW    28.66 mW    47.87 mW    287.2 mW
==============================  ==========  ==========  ==========  ===========

The row of the derivative m512 comes from its own sign-off (run
``signoff-m512-1``) and count of the layout of run ``m512-1`` (see its
section below).

At that power, with sign-off's activity on every other pin, the hand-off's
own IR check reads 0.17% on VDD and 0.14% on VSS for A0, 0.14% and 0.16%
for ``lp``, 0.15% and 0.14% for the compact derivative, 0.19% and 0.19%
for the grade and 0.18% and 0.17% for the derivative m512, each against 3%.

Clocks, resets and timing
-------------------------

``clk_core`` runs at 106 MHz and ``clk_ring`` at 20 MHz, asynchronous to each
other. Each has its own tree inside the block, so the chip delivers each to
its pin with the latency that its own tree plans. Port budgets count from the
mean arrival of the clock at the registers inside the block.

That mean arrival, from the block's clock pin, with the routed wires (clocks
report, run ``clocks-1``; ns, midway between early and late, with the
registers' skew):

==============  ======  ===================  ===================  ===================  ===================
clock           corner  A0, ECO1, A1         compact derivative   speed grade g125     low-power ``lp``
==============  ======  ===================  ===================  ===================  ===================
``clk_core``    slow    1.679 (skew 0.231)   1.347 (skew 0.205)   1.551 (skew 0.830)   1.730 (skew 0.195)
``clk_core``    fast    0.776 (skew 0.119)   0.630 (skew 0.095)   0.728 (skew 0.345)   0.778 (skew 0.108)
``clk_ring``    slow    0.715 (skew 0.017)   0.583 (skew 0.010)   0.729 (skew 0.014)   0.771 (skew 0.035)
``clk_ring``    fast    0.317 (skew 0.011)   0.258 (skew 0.009)   0.323 (skew 0.009)   0.342 (skew 0.015)
==============  ======  ===================  ===================  ===================  ===================

The SRAM clock pins arrive 0.548 ns (A0), 0.592 ns (compact), 0.794 ns
(g125, run ``g125-2``) and 1.053 ns (``lp``, run ``lp-3``) before that mean
at the slow corner. The grade's
``clk_core`` skew is its clock schedule: the read and combine registers take
their clock about 0.6 ns later than the rest on purpose (see the section on
the grade below). The timer on the flow's routed netlist and SPEF
reads these means 0.01 to 0.07 ns earlier, since the two extractions differ.

==========  ==============================================
ports       budget
==========  ==============================================
``llr_*``   arrive at most 3.4 ns after ``clk_core``
``out_*``   valid 3.8 ns before the next ``clk_core`` edge
``ring_*``  20 ns against ``clk_ring``, both directions
==========  ==============================================

Both resets are active low and asynchronous. Hold ``rst_core_n`` low for at
least 200 ns and ``rst_ring_n`` for at least 100 ns, with both clocks running
(specification, Resets). After a core reset, program the channel table
before sending bursts.

Scan
----

Eight chains: ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 6 on
``clk_core`` and chain 7 on ``clk_ring``. Shift with ``scan_en`` = 1 and
``scan_mode`` = 1 and both clocks at 25 MHz. In functional mode tie
``scan_en`` and ``scan_mode`` low.

Revisions
---------

Three revisions of the block are built from one routed A0 database. ECO1 and
A1 differ from A0 only on Metal1 to Metal5 and Via1 to Via4: the cells, their
places, the clock trees, the fill, the pins and the outline are those of A0,
so the block's LEF, pin positions, power stripes and footprint are the same in
all three. Each ECO uses spare cells that A0 already carries.

========  ===============================================  =====================================
revision  what it is                                       seen at the ports and registers
========  ===============================================  =====================================
A0        first stepping                                   header bits 47:32 reserved;
                                                           ``STATUS`` bit 8 reads 0
ECO1      A0 with change 1: header bit 32 is               a burst with ``lost_first`` = 1 is
          ``lost_first``                                   fresh: its first L values overwrite
A1        ECO1 with change 2: ``STATUS`` bit 8 is a        as ECO1, and ``STATUS`` bit 8 is
          sticky saturation flag                           set by a clamp in an added byte and
                                                           cleared by writing 1
========  ===============================================  =====================================

No port is added, removed or moved, and no register address changes. With
``lost_first`` = 0 in every header, ECO1 and A1 behave exactly as A0, and
software that never writes bit 8 of ``STATUS`` sees A1 as ECO1 apart from
that bit. The full behaviour is in ``doc/interface.rst`` of each revision's
patched documents (``make sources-eco1``, ``make sources-a1``), and the
patches themselves are in ``eco/``.

Choose ECO1 for the next stepping unless the saturation flag has been
approved. Change 1 is wanted in the next stepping and stands alone in ECO1.
Change 2 is a diagnostics request still awaiting approval. A1 carries both,
and its sign-off covers both together. Each revision has its own sign-off
configuration (``signoff/harq_combiner.toml``, ``_eco1.toml``, ``_a1.toml``),
its own views (below) and its own spare-cell map (``doc/spare_map_a0.rst``,
``doc/spare_map_eco1.rst``, ``doc/spare_map_a1.rst``). A layer comparison with
the A0 GDS (``make compare-eco1``, ``make compare-a1``) shows that only the
metal and via layers named above differ. The compact derivative and the
speed grade carry the same two changes in revisions of their own, each
made on its own database (below).

Compact derivative
------------------

``harq_combiner_compact`` is the A0 design on a smaller outline, for a chip
with less room (specification, Compact derivative). Its function, ports,
registers, reset and scan rules, clocks and port budgets are A0's, and so are
the tables of this page above, except for these:

==================  =================================  =================================
item                A0                                 compact derivative
==================  =================================  =================================
outline             3129.60 x 1576.26 um               3129.60 x 1054.24 um
                    (4.93 mm²)                         (3.30 mm²)
``llr_*`` pins      west edge, y 701.8 to 839.2 um     west edge, y 439.3 to 573.7 um
``out_*`` pins      east edge, y 680.0 to 882.0 um     east edge, y 422.1 to 623.3 um
``ring_*`` pins     north edge, x 28.3 to 123.4 um     north edge, x 28.8 to 123.4 um
south pins          x 20.6 to 3052.8 um                x 20.6 to 3054.7 um, same order
TopMetal1 stripes   same x, 1553.6 um long             same x, 1031.6 um long
cell name           ``harq_combiner``                  ``harq_combiner_compact``
==================  =================================  =================================

Each pin stays in the stretch of its edge where A0 has it: the same gap or
end column on the south edge, above the west end on the north edge, and level
with the channel on the west and east edges, which now lies 261 um nearer the
south edge. Within each stretch the pin placer orders the pins by the
placement, so their exact places differ from A0's (south and north pins by up
to 32 um): take them from the derivative's LEF. The
TopMetal1 stripes, ``VDD`` and ``VSS``, stand where A0's do across the block
and run over the shorter height; join them from the chip's TopMetal2 grid as
for A0. The SRAMs now reach the block's north and south edges, so nothing of
the chip may overlap the block there either; as for A0, every layer up to
TopMetal1 is blocked over the whole die.

Its views carry the cell name ``harq_combiner_compact`` (GDS top cell, LEF
macro, Liberty cell, netlist module, SPEF and SDC design), so both outlines
can stand in one chip database. They are made from the signed-off layout under
the name ``harq_combiner`` and then renamed; the renamed GDS equals the
signed-off one on every layer (``make handoff-compact``).

The derivative has its own ECO1 and A1, made by the same two stages on its
routed database and signed off against the derivative's targets. Choose
between them as for A0: ECO1 carries change 1 alone, A1 both changes. Their
outline, pins, power stripes, ports and port budgets are the derivative's,
and each revision's LEF equals the derivative's in size, pins and
obstructions, so either takes the derivative's place in the chip unchanged.
In timing they differ from the derivative only inside the block: the worst
setup and hold paths are the derivative's own (+0.906 and +0.082 ns at
sign-off), and the new paths keep at least +2.19 ns at the slow corner. A1
draws 36.4 mW with the workload at the typical corner, against
36.3 mW for the derivative, and ECO1 36.3 mW. Their views carry the
cell name ``harq_combiner_compact`` too, so they lie in folders of their own
(below).

Speed grade g125
----------------

``harq_combiner_g125`` is the A0 design closed at a ``clk_core`` period of
8.0 ns (125 MHz), for a chip whose core clock runs at that rate
(specification, Speed grade g125). Its outline, pins (each on A0's layer and
at A0's box), ports, registers, reset and scan rules, ``clk_ring``, the
``shift`` mode and the port budgets in ns are A0's, so it takes A0's place
in the chip unchanged. What differs for integration:

- Timing views. Its Liberty at each corner and its stand-alone constraints
  time ``clk_core`` at 8.0 ns, and the crossings and resets carry a
  one-period bound of 8.0 ns. Use its own views, never A0's, at 125 MHz.
- Clock schedule inside the block. The SRAM clock pins arrive 0.63 to
  0.90 ns after ``clk_core`` at the slow corner (0.27 to 0.42 ns fast), and
  each bank's read and combine registers take their clock through a delay
  cell, 1.25 to 1.45 ns after their SRAM (0.56 to 0.69 ns fast). Nothing of
  this reaches a port: the port budgets still count from the registers' mean
  arrival in the table above.
- Power. The block draws 42.0 mW at 125 MHz with the specification's
  workload at the typical corner, against A0's 35.8 mW at 106 MHz (runs
  ``g125-2`` and ``release-4``): clock tree 6.97 mW, registers 17.78 mW,
  logic 8.44 mW and SRAMs 8.83 mW.
- Cell name. Its views carry the cell name ``harq_combiner_g125``, made
  from the signed-off layout under the name ``harq_combiner`` and renamed as
  the compact derivative's are, so A0 and the grade can stand in one chip
  database.

The grade has its own ECO1 and A1, made by the same two stages on its routed
database and signed off at 8.0 ns against the grade's targets. Choose
between them as for A0. Their outline, pins (A0's, each on A0's layer and at
A0's box), power stripes, ports and port budgets are the grade's, and each
revision's LEF equals the grade's in size, pins and obstructions and A0's in
its pins, so either takes the grade's place unchanged. The clock schedule,
the delay cells and the SRAM taps are the grade's. In timing they differ
from the grade only inside the block: the worst setup and hold paths are the
grade's own (+0.614 and +0.063 ns at sign-off). The new paths of change 2
start at a combine register behind a delayed gate and end at a spare flop
on an undelayed leaf, so their risk is setup, and each keeps at least
+0.934 ns at the slow corner (specification, Revisions of the derivatives).
A1 draws 42.1 mW at 125 MHz with the workload at the typical corner,
against 42.0 mW for the grade, and ECO1 42.0 mW. Use their own
timing views at 125 MHz, as for the grade.

Low-power layout lp
-------------------

``lp`` is the A0 design laid out again for power on A0's die, pins and
macro places, for the chip's next full-mask stepping (specification, Power
recovery). It draws 33.674 mW with the specification's workload at the
typical corner, against A0's 35.840 mW (sign-off, runs ``signoff-lp-1`` and
``release-6``), and it takes A0's place in the chip with nothing changed
outside the block.

What stays the same:

- Cell name ``harq_combiner``, outline (3129.60 x 1576.26 um), every pin
  on A0's layer and at A0's box, the eight SRAMs at A0's places, the
  TopMetal1 supply stripes and the blocked TopMetal2.
- Ports, port budgets, function, the register map and both metal-only
  changes (ECO1 and A1 stages exist for ``lp`` too, below).
- Scan: eight chains of the same ports and lengths (7 x 658 or 659 on
  ``clk_core``, 142 on ``clk_ring``), shifted at 25 MHz.

The pins were checked in two ways. The pin check holds the 334 signal pins
of ``lp``'s routed DEF (each pin's layer and box) and the eight SRAM places
to A0's routed DEF. The hand-off LEF comparison holds all 336 pins, the
signal pins and the two supply pins ``VDD`` and ``VSS``, with their
499 shapes and the six obstruction shapes, to A0's hand-off LEF.

What differs:

- Timing arcs. The clock tree is another, so the Liberty views of ``lp``
  have their own clock-to-output and setup figures. Use ``lp``'s views for
  ``lp``, never A0's. Worst setup is +1.268 ns and worst hold +0.100 ns at
  sign-off (A0: +0.740 and +0.092 ns).
- Clock insertion delay. ``clk_core`` reaches the registers' mean 0.05 ns
  later at the slow corner than in A0 (table above), and the SRAM clock
  pins hang on a branch of their own from the clock pin, 1.05 ns ahead of
  that mean at slow. Nothing of this changes a port budget.
- Clock gates. Synthesis added 27 clock gates on enable registers of the
  register block, the input stage and the ring bridge and node, each with
  ``scan_en`` as test enable. Scan mode and the register map are as in A0.
- Power by class (sign-off, mW):

  ==========================  ======  ======
  class                       A0      lp
  ==========================  ======  ======
  functional flops            14.462  13.913
  SRAMs                       7.623   7.619
  clock tree                  5.537   4.194
  clock gates                 0.280   0.327
  logic                       4.727   4.725
  repair and port buffers     2.232   2.048
  hold cells                  0.245   0.127
  spare flops                 0.734   0.721
  total                       35.840  33.674
  ==========================  ======  ======

  The clock tree row holds the tree buffers and the SRAM clock buffers with
  the nets that they drive.

``lp`` has its own ECO1 and A1, made by the same two stages on its routed
database (``make lp-eco``), each proved equal to its patched sources and
differing from ``lp``'s GDS only on Metal1 to Metal5 and Via1 to Via4. ECO1
takes 2 spares and reroutes 6 nets, A1 takes 51 spares more and reroutes
121 nets, and the worst new path of A1 keeps +2.062 ns at the slow corner
(run ``lp-eco-1``). They are not signed off, and have no views.

Derivative m512
---------------

``harq_combiner_m512`` is the A0 design with each bank built from two
``RM_IHPSG13_2P_512x32_c2_bm_bist`` SRAMs in place of one 1024x32, of which
only the half that holds the row is enabled (specification, Derivative
m512). It is laid out with ``lp``'s power settings on an outline of its own,
for the chip's next full-mask stepping. Counted from the workload's accesses,
its SRAMs draw 19.20 mW in place of A0's 25.77 mW.

The derivative is part of release 1.5 and is not signed off. Its sign-off
passes every check but the goal on the power without the SRAMs, 28.661 mW
against at most 28.0 mW, which stays open. Its views are complete and
checked, so you can floorplan and time the chip with them. After release
1.5 its layout is held by hash in ``make signoff``; a layout that meets the
goal would come as a new release of the derivative.

What stays the same:

- Function, the register map, the port names and directions, the port
  budgets and the constant latency of eight cycles.
- Reset and scan rules: eight chains of the same ports, seven of 664 to 666
  flops on ``clk_core`` and one of 154 on ``clk_ring``, shifted at 25 MHz.
- Pin edges, layers, order and spacing (A0's pin table): ``llr_*`` on the
  west edge, ``out_*`` on the east edge, the ring pins on the north edge
  above the west end and the clocks, resets and scan pins on the south edge.
- The TopMetal1 supply stripes ``VDD`` and ``VSS`` running north to south,
  nothing on TopMetal2, every layer up to TopMetal1 blocked over the die.

What differs:

==================  =================================  =================================
item                A0                                 derivative m512
==================  =================================  =================================
outline             3129.60 x 1576.26 um               3299.52 x 1663.20 um
                    (4.93 mm²)                         (5.49 mm²)
SRAMs               eight 1024x32 in two rows          sixteen 512x32 in four rows
``llr_*`` pins      west edge, y 701.8 to 839.2 um     west edge, y 745.5 to 882.8 um
``out_*`` pins      east edge, y 680.0 to 882.0 um     east edge, y 723.7 to 925.7 um
``ring_*`` pins     north edge, x 28.3 to 123.4 um     north edge, x 53.3 to 148.3 um
south pins          x 20.6 to 3052.8 um                x 45.6 to 3197.8 um, same order
TopMetal1 stripes   83, 1554.0 um long                 88, 1641.0 um long
cell name           ``harq_combiner``                  ``harq_combiner_m512``
==================  =================================  =================================

The ring pins and the south pins of the west end move 25 um east with the
wider end column. The west and east pins lie 43.7 um higher than A0's,
level with the middle of the outline between the two channels, where the
input and output stages are. The other south pins move with the columns of
macros, whose gaps are 80 um wide. Take every pin from the derivative's LEF,
never from A0's.

Clock insertion delay is longer, because one tree reaches the banks of both
channels on the larger die. From the block's clock pins to the registers'
mean (clocks report of the hand-off, ns, with the registers' skew):

==============  ======  ===================  ===================
clock           corner  ``lp``               derivative m512
==============  ======  ===================  ===================
``clk_core``    slow    1.730 (skew 0.195)   2.263 (skew 0.317)
``clk_core``    fast    0.778 (skew 0.108)   1.002 (skew 0.155)
``clk_ring``    slow    0.771 (skew 0.035)   0.755 (skew 0.160)
``clk_ring``    fast    0.342 (skew 0.015)   0.337 (skew 0.076)
==============  ======  ===================  ===================

The 32 SRAM clock pins hang on a branch of their own from the clock pin, one
trunk a bank, 1.511 ns ahead of the registers' mean at the slow corner and
0.650 ns at the fast one. Port budgets still count from the registers' mean,
so plan the chip's clock delivery to this block with the insertion delay of
this table, not ``lp``'s. Use the derivative's own Liberty views: worst setup is +0.156 ns
and worst hold +0.076 ns at sign-off (``lp``: +1.268 and +0.100 ns).

Power by class at the typical corner with the specification's workload
(sign-off run ``signoff-m512-1`` of the layout of run ``m512-1``, SRAMs
counted from the workload's accesses, mW):

==========================  ======  ======
class                       lp      m512
==========================  ======  ======
functional flops            13.913  13.996
clock tree                  4.194   5.006
clock gates                 0.327   0.322
logic                       4.725   5.045
repair and port buffers     2.048   3.260
hold cells                  0.127   0.116
spare flops                 0.721   0.915
without the SRAMs           26.055  28.661
SRAMs, counted              25.77   19.20
total                       51.83   47.87
==========================  ======  ======

Sign-off's own SRAM rows read 7.619 mW for ``lp`` and 3.407 mW for m512.
Sign-off prices an access by the product of the enables' duties, about the
square of the access rate, so a half that is enabled about half as often
reads about a quarter (specification, SRAM power by access count). Budget
the chip's supply with the counted figure. The clock tree grows by 0.81 mW and the repair buffers by 1.21 mW,
since the steering and output buses reach banks in both channels, and the
spare flops by 0.19 mW, since two channels and the end columns carry 217 of
them against 166.

The derivative's ECO1 and A1 are built from spares and proved (run
``m512-eco-1``), and have no views yet.

Views
-----

Each configuration is handed off from its own routed database into a folder
of its own. ``make handoff-CONFIG`` writes and checks one, and ``make
handoff`` does all eleven:

==============  ==============================  ===============================  ==========================
configuration   routed database                 views                            cell name
==============  ==============================  ===============================  ==========================
A0              ``build/flow``                  ``build/handoff/a0``             ``harq_combiner``
ECO1            ``build/eco1/flow``             ``build/handoff/eco1``           ``harq_combiner``
A1              ``build/a1/flow``               ``build/handoff/a1``             ``harq_combiner``
lp              ``build/lp/flow``               ``build/handoff/lp``             ``harq_combiner``
compact         ``build/compact/flow``          ``build/handoff/compact``        ``harq_combiner_compact``
compact ECO1    ``build/compact/eco1/flow``     ``build/handoff/compact_eco1``   ``harq_combiner_compact``
compact A1      ``build/compact/a1/flow``       ``build/handoff/compact_a1``     ``harq_combiner_compact``
g125            ``build/g125/flow``             ``build/handoff/g125``           ``harq_combiner_g125``
g125 ECO1       ``build/g125/eco1/flow``        ``build/handoff/g125_eco1``      ``harq_combiner_g125``
g125 A1         ``build/g125/a1/flow``          ``build/handoff/g125_a1``        ``harq_combiner_g125``
m512            ``build/m512/flow``             ``build/handoff/m512``           ``harq_combiner_m512``
==============  ==============================  ===============================  ==========================

A metal-only revision keeps its base's cell name, since it takes its base's
place, and so does ``lp``, which takes A0's. Take their views from their own
folders and never mix them with their base's. Each revision's LEF, and
``lp``'s, is checked against its base's hand-off LEF: the macro size, every
pin's shapes and layers, and every obstruction must be equal. ``lp``'s
folder also holds its power on the workload at the typical corner
(``reports/power_summary.tsv``, by instance in ``power.tsv`` and by class in
``power_classes.txt``), by the flow's estimate of the routed layout
(33.278 mW), which reads 0.40 mW under sign-off's 33.674 mW.

The grade's views, and its revisions', also pass a check of their own: the
LEF pins equal those of A0's LEF (name, layer and box, 336 pins), its functional SDC times
``clk_core`` at 8.0 ns, and each Liberty's minimum period of ``clk_core``
fits in 8.0 ns (7.403 ns at the slow corner). The stand-alone SDC check
allows 1% of the grade's period, 0.080 ns.

The target never lays a revision out. It takes the database as it finds it,
stops when a file of it is missing or older than the layout, and writes every view again when the
database's content changes, so lay the revision out first (``make route`` for
A0, ``make eco1`` and ``make a1`` for the others, ``make OUTLINE=compact
route`` for the derivative, ``make GRADE=g125 route`` for the grade, ``make
POWER=lp route`` for the low-power layout, ``make MEMORY=m512 route`` for
the derivative m512, ``make compact-eco`` and ``make g125-eco`` for their
revisions).
``HANDOFF_ROOT`` moves the views, and ``HANDOFF_FLOW_a0``,
``HANDOFF_FLOW_eco1``, ``HANDOFF_FLOW_a1`` and ``HANDOFF_FLOW_NAME-signed``
(``NAME`` a derivative or one of its revisions) name other databases.
``HANDOFF_SIGNOFF_m512`` names the sign-off run whose power the derivative
m512's hand-off reports (``build/signoff/harq_combiner_m512`` by default).

Revision folders
----------------

Every revision folder holds the same files. In the folders of the
derivatives and the grade each file name begins with the cell name
(``harq_combiner_compact``, ``harq_combiner_g125`` or ``harq_combiner_m512``)
instead, the views under the signed-off name stay in the ``signed/`` folder,
and ``reports/gds_layers.txt`` holds the comparison of the renamed GDS with
the signed-off one. The grade's folder also has ``reports/grade_views.txt``,
its check against A0's pins and its period, and the derivative m512's folder
has the reports of the table after this one:

==============================  ===============================================
file                            contents
==============================  ===============================================
``harq_combiner.gds``           merged layout with the kit's cells and SRAMs
``harq_combiner.lef``           abstract: die size, signal pins on Metal2 and
                                Metal3, ``VDD`` and ``VSS`` on TopMetal1, every
                                layer from Metal1 to TopMetal1 blocked over the
                                die, nothing on TopMetal2
``harq_combiner.v``             routed netlist
``harq_combiner_power.v``       routed netlist with the supply connections
``harq_combiner_func.sdc``      functional constraints, standing alone
``harq_combiner_shift.sdc``     scan shift constraints, standing alone
``harq_combiner_CORNER.lib``    timing view, cell ``harq_combiner``
``harq_combiner_CORNER.spef``   extracted parasitics
``reports/sdc_check.txt``       worst setup and hold slack of each SDC against
                                the flow's final timing
``reports/timing_RUN.txt``      worst paths of each mode and corner, timed from
                                the stand-alone SDC
``reports/ir_drop.txt``         static drop of each rail at the typical corner
``logs/``                       one log for each step
==============================  ===============================================

==================================  ===========================================
file in ``build/handoff/m512``      contents
==================================  ===========================================
``reports/gds_macros.txt``          the GDS places the kit's 512x32 SRAM 16
                                    times, each with all of the kit's shapes
``reports/power_signoff.txt``       sign-off's power figures, from the run that
                                    read this layout's DEF
``reports/power_classes.txt``       sign-off's power by class of cell
``reports/sram_power.txt``          each SRAM's power counted from the
                                    workload's accesses, and the total with
                                    it (as a table in ``sram_power.tsv``)
``reports/ir_drop_counted.txt``     static drop of each rail with sign-off's
                                    activity and each SRAM at its counted power
``reports/clocks_CORNER.txt``       clock insertion delay and skew at the slow
                                    and fast corners, registers and SRAMs apart
==================================  ===========================================

The corners are these:

======  ============================  ====================
CORNER  cells                         wire capacitance
======  ============================  ====================
slow    1.08 V, 125 C                 1.12 x nominal
typ     1.20 V, 25 C                  nominal
fast    1.32 V, -40 C (SRAMs -55 C)   0.88 x nominal
======  ============================  ====================

The kit's extraction rules have one nominal model, so each SPEF states its
corner's capacitance in its ``C_UNIT`` line, as the sign-off extraction does.

Each timing view is written in a session of its own with only its corner's
Liberty loaded, because with several corners loaded the fast view would take
the slow clock-to-output and hide hold misses at the chip. The views are timed
from ``harq_combiner_func.sdc`` without its ``set_driving_cell`` lines, so
their arcs start at the block's pins and your own cells drive them. They
describe functional mode only: ``scan_en``, ``scan_mode`` and ``scan_in`` are
held low, so there are no scan arcs. Time the scan shift from the netlist and
the SPEF with ``harq_combiner_shift.sdc``. Paths between ``clk_core`` and
``clk_ring`` stay inside the block and are not part of the views.

The IR-drop report is the project's own check with every TopMetal1 stripe fed.
It takes the timer's default switching activity, so it reads higher than the
sign-off figure in Power, which comes from the workload (0.32% against 0.20%
on the A0 that was signed off). ``make ir-drop-counted CONFIG=...`` runs the
same check with sign-off's activity and each SRAM at its counted power
(Power above) and writes ``reports/ir_drop_counted.txt`` in the flow folder.

Stand-alone constraints
-----------------------

The SDC files source nothing and call no procedure, so a timer reads them
without any file of the project. They are written by the timer from the
project's constraints on the routed block and list each port on a line of its
own. The port budgets of Clocks, resets and timing count from the mean clock
arrival at the block's registers. In these files each budget names a register
clock pin with ``-reference_pin``, the one nearest its clock's mean arrival at
the slow, typical and fast corners at once (1.7 ps off at most, on the layouts
handed off so far). The timer takes that pin's own arrival at the corner it
runs, so one file serves every corner. The pins are inside the block, so these
files serve to time the block from its netlist and SPEF. At the chip, where
the block is its timing view, the view's arcs take the place of the budgets.

Each revision names its own reference pins, so use the SDC of the same folder
as the netlist.

Checks
------

The target times each SDC in a session of its own with only the kit's
Liberty, the revision's routed netlist and the flow's SPEF of the corner. It
fails on any warning or error while these are read, on a line that still needs
the sign-off's helper, and when the worst setup or hold slack differs by more
than 0.094 ns (1% of the ``clk_core`` period) from the flow's final timing of
the same mode and corner (0.080 ns on the grade and its revisions). It
compares the slow and fast corners of A0 and the derivatives, and the typical
corner too on every ECO revision, whose flows time it.

The target ends with a check that fails when a view is missing or empty, when
the abstract's size differs from the DEF's die or its pins from the ports,
when a supply pin is off TopMetal1 or a shape is on TopMetal2, or when the
clock-to-output delay does not fall from the slow view to the typical and the
fast one.

Every tool of the derivative m512's hand-off reads the 512-word SRAM's LEF
and Liberty, whatever ``MEMORY`` the make was given. Run it without
``MEMORY=m512``: the count of the SRAM accesses refuses to start then,
because in that make the layout stages stand behind the routed netlist. Its
hand-off also fails when the GDS places another SRAM, or the 512-word one
other than 16 times or without all of the kit's shapes, and when the sign-off
run read another DEF than the one handed off.
