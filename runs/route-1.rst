First routed layouts
====================

Runs ``route-1`` and ``route-2`` took the placed design of commit 1660bd0
(NCHAN = 48) through clock trees, repair behind the trees, global and
detailed routing, antenna repair, fill and the GDS merge.

route-1
-------

The tree builder first hung each SRAM's clock pins straight on a tree net up
to 1,398 um away, which slowed the whole tree by 0.1 ns and gave SRAM leads of
0.18 to 0.75 ns. Two buffers for each SRAM, one beside a strong tree cell and
one beside the SRAM's clock pins, with the tap chosen by arrival and wire,
brought the lead to 0.47 to 0.54 ns on placement estimates.

After extraction the functional hold was -0.243 ns at the slow corner (TNS
-28.6 ns), every failing end at an SRAM input. The SRAMs need about 1.0 ns of
hold, and the lead had shrunk to 0.40 ns because placement estimates read the
clock wires about 1.6 times slower than extraction does. Setup was +1.237 ns.

route-2
-------

The tree now aims at a lead of 0.6 ns on estimates, and hold repair gives the
SRAM clock pins 0.35 ns of extra margin (the global hold margin stays 0.1 ns).

=====  ======  =========  =========  ========  ========
mode   corner  setup WNS  setup TNS  hold WNS  hold TNS
=====  ======  =========  =========  ========  ========
func   slow    +1.234     0          +0.043    0
func   fast    +5.079     0          +0.034    0
shift  slow    +5.093     0          -0.009    -0.009
shift  fast    +7.586     0          -0.038    -0.058
=====  ======  =========  =========  ========  ========

After extraction the registers of ``clk_core`` arrive at 1.029 ns on average
with 0.261 ns of skew, and the SRAM clock pins at 0.566 ns, a lead of 0.463
ns. ``clk_ring`` arrives at 0.485 ns with 0.015 ns of skew. Global routing
leaves 38 tracks on 38 gcell edges over the adjusted capacity, with no edge
short of real tracks. Detailed routing, the router's check after fill and the
antenna check each report 0 violations. Fill adds 27,140 cells and no decap
cells. Static IR drop at the typical corner, with the supplies fed along the
TopMetal1 stripes, is 0.8 mV on VDD and 1.1 mV on VSS.

Open
----

The shift-mode hold misses come from ``scan_in[4]`` going straight into a
flop on a gated branch, whose clock arrives after the mean arrival that the
port budget counts from. They need hold repair on the extracted routed
layout, which the flow does not do yet.

The Metal5 straps over the rows, which the power grid's plan asks for, stop
the grid generator with PDN-0179 at the rows' narrow ends in all three forms
tried (1.6 um straps at a 30.24 um pitch, the same with the Metal1 to
TopMetal1 connection kept, and straps aligned with the rails). The rows are
fed from TopMetal1 straps every 37.8 um straight down to the Metal1 rails.

.. note::

   The arrivals after extraction above (the lead of 0.40 ns in ``route-1``,
   with the reason given for aiming the tree at 0.6 ns, and 1.029, 0.566 and
   0.463 ns in ``route-2``) came from the clocks report, which then timed the
   clock nets without their routed wires (review G5). With the wires, the routed
   lead of the released A0 tree is within 0.04 ns of the tree stage's placement
   estimate in every bank; run ``clocks-1`` gives the figures.
