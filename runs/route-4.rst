Global-route overflow
=====================

Run ``route-4`` took the global-route overflow from 38 tracks on 38 gcell
edges (``route-2``) to none. Overflow here counts tracks over the adjusted
capacity. No edge of any run below was short of real tracks, and detailed
routing finished with no violation in every run.

Cause
-----

Every overflowing edge of ``route-3`` was a horizontal one in the channel, in
two places. At x = 1,720 to 1,830 um stand the lane multiplexers of the
output steering (``u_steer_out.lane_values_q``), 218 ``sg13g2_a22oi_1`` and
53 ``sg13g2_nand4_1`` in 60 by 135 um. At x = 2,500 to 2,900 um the tag unit
and the output stage have 0.30 to 0.35 pins per um² against 0.18 to 0.20 in
the rest of the channel, at a lower cell density. A typical entry of the
congestion report::

  violation type: Horizontal congestion
    srcs: net:u_steer_out.track_bank_q\[3\]\[8\] net:u_bank_6.request_row_q\[1\] ...
    comment: capacity:19 usage:20 congestion:1
    bbox = (1785.6000, 777.6000) - (1792.8000, 784.8000) on Layer -

The Metal5 straps of ``grid-1.rst`` then took part of Metal5, the other
horizontal layer, and raised the overflow to 164 tracks. Later, the last
edges were vertical ones beside the TopMetal1 stripes, where each rail's
stacked vias, as wide as the stripe, left 11 tracks of 17.

Fix
---

==========  =============================================  =======  =======
commit      change                                         first    after
                                                           routes   repair
==========  =============================================  =======  =======
1835f0e     ``route-3``, no straps over the rows           39       15
(trial)     Metal5 straps every 4 rows                     164      94
(trial)     straps every 8 rows, as in bef30e8, and        53       24
            routability-driven placement
(trial)     routability aimed at 0.9, Metal3 held back     19       11
            by 0.4 instead of 0.5
a7305e4     and two free sites beside each four-input      10       6
            multiplexer cell
f15f8b2     three free sites, routability aimed at 0.7     2        1
9d4a4fa     rail stacks one cut wide                       0        0
9d4a4fa     with the port buffers of commit 298e781        9        4
0c0eec8     Metal3 held back by 0.3                        0        0
==========  =============================================  =======  =======

Each figure counts tracks over the adjusted capacity: after the first global
route, and after the incremental route that follows repair. The port
buffers, which the first full sign-off asked for, pack cells at both ends of
the channel and brought the overflow back. With 0.3 on Metal3, the kit's
general figure, both the layout of commit 0c0eec8 and a global placement with
another seed route with no overflow. The rail stacks of one cut raise the
worst static drop from 0.8 to 3.1 mV, and to 4.0 mV (0.33%) with the port
buffers in. The Metal3 setting costs nothing in detailed routing, which
takes 4 s.

Four trials did not help enough and were not kept. Setting the layer
adjustments before global placement raised the overflow to 69 tracks. On
commit 9d4a4fa with the port buffers, four free sites beside the multiplexer
cells gave 3 tracks, soft placement blockages 30 um deep at the mouths of the
six gaps between banks gave 7, and straps of 0.8 um in place of 1.6 um gave
6.

Not checked
-----------

The lane multiplexers still form the tightest spot (93% of what detailed
routing can fill). Timing, IR drop and the router's check were run on
commit 0c0eec8, the sign-off was not.
