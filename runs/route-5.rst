RTL freeze layout
=================

Run ``route-5`` rebuilt the whole flow from an empty build folder on commit
893fb44, whose RTL is that of commit 1660bd0, the RTL freeze. It is the
layout that the second full sign-off (``signoff-2``) reads. The outline is
now frozen in the flow's settings, and the floorplan prints the outline that
53% utilization of the netlist alone gives beside it. On the frozen netlist
the two agree.

Outline and area
----------------

The figures come from the floorplan's report and the project's own checks
(``make check-floorplan``) on this run.

=======================================  ===============================
netlist after synthesis                  24,377 cells, 4,583 registers
die                                      3129.60 x 1576.26 um, 4.933 mm²
core                                     3109.44 x 1553.58 um, 4.831 mm²
channel (rows between the SRAM rows)     238 um
end columns                              123.4 um
bands without rows, north and south      260.8 um each
row area                                 0.795 mm²
utilization at the floorplan             53.0%
utilization after placement              55.3%
spare area share                         7.04% of cell area
spare coverage, gates and clk_core flop  51.6 um at the worst row point
spare coverage, clk_ring flop            46.9 um
=======================================  ===============================

Timing, routing and clocks
--------------------------

=====  ======  =========  =========  ========  ========
mode   corner  setup WNS  setup TNS  hold WNS  hold TNS
=====  ======  =========  =========  ========  ========
func   slow    +0.924     0          +0.293    0
func   fast    +4.315     0          +0.091    0
shift  slow    +2.409     0          +0.293    0
shift  fast    +6.584     0          +0.090    0
=====  ======  =========  =========  ========  ========

These are the flow's own figures on extracted wires. Global routing ends
with no edge over the adjusted capacity (the tightest area is at 93% of what
detailed routing can fill), and detailed routing reports 0 violations.

``make clocks-report`` on the routed DEF, with extracted wires:

========  ======  ==========  =====  =====  =====  =====
clock     corner  pins        min    mean   max    skew
========  ======  ==========  =====  =====  =====  =====
clk_core  slow    registers   0.895  1.079  1.163  0.267
clk_core  slow    SRAMs       0.468  0.590  0.621  0.153
clk_ring  slow    registers   0.471  0.485  0.487  0.015
clk_core  fast    registers   0.389  0.467  0.502  0.113
clk_core  fast    SRAMs       0.201  0.253  0.266  0.065
clk_ring  fast    registers   0.204  0.210  0.210  0.007
========  ======  ==========  =====  =====  =====  =====

The SRAM clock pins lead the registers by 0.489 ns at the slow corner and
0.214 ns at the fast one. ``make scan-sim`` shifts 512 bits through each of
the eight chains (675, 675, 674, 675, 675, 675, 675 and 154 flops) with no
failure, and ``make xcheck XCHECK_NETLIST=build/flow/final.v`` finds no
unknown control output after reset on the RTL or on the routed netlist.

.. note::

   The clocks report figures above were timed without the routed wires (review
   G5); the layout of this run is gone, so they were not measured again. For
   the released A0 layout, run ``clocks-1`` gives the corrected figures (SRAM
   lead 0.548 ns slow, 0.260 ns fast).
