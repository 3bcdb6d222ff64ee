Compact derivative: the first three layouts
===========================================

Runs ``compact-1`` to ``compact-3`` took the A0 netlist (RTL of commit
1660bd0) from synthesis to GDS on the compact outline, ``make OUTLINE=compact
route`` at four threads in ``build/compact``. The outline is the one that the
specification derives in its section on the derivative: a die of 3129.60 x
1054.24 um (3,299,350 um²), the macro rows on the core's north and south edges,
A0's channel, gaps, end columns and rows. ``compact-1`` ran the flow of
commit 4b1061c without its two changes for this outline; ``compact-2`` added
the first and ``compact-3`` both, as committed in 4b1061c.

Floorplan
---------

The floorplan stage's report (all three runs)::

  die_um 3129.60 x 1054.24
  core_um 3109.44 x 1031.56
  channel_um 238.14
  end_width_um 123.36
  band_um 0.00
  row_area_um2 767887
  spare_sites 146
  utilization 0.7922

The macros stand at y = 11.34 um (south row, MX) and 657.53 um (north row,
R0), at A0's x positions. Rows, spare sites and pin order along each edge are
A0's; the channel and every pin on the west and east edges lie 260.82 um lower
on the die.

compact-1: one Metal4 track over at global routing
--------------------------------------------------

Global routing ended with one gcell edge one track over its adjusted capacity
(the router noted free tracks there), on Metal4 at (2368.8, 518.4) to
(2376.0, 525.6) um in the middle of the channel, east of centre: 18 nets for
17 tracks, all local nets of one cluster of the combine logic. The final
congestion report showed Metal4 at 0 / 1 / 1, where A0's run ``route-8``
ended at 0. Detailed routing then found 0 violations and the antenna stage 0,
with +1.279 ns of setup and +0.096 ns of hold (fast corner) in the flow's
extracted timing.

Cause: the placer's spreading for routes. In A0's run the placer looked at the
routes five times before it ended (routing estimate, top 5% of vertical
demand: 0.776 of the target at the last look); on the compact outline it
looked three times and stopped at 0.920 of the target, since the density
overflow fell to its end of 0.1 sooner. Fourteen per cent more cells stood in the 60 x 80 um window around
the overflowing edge than in A0's.

compact-2: the placer looks at the routes sooner
------------------------------------------------

On the compact outline alone the placer now looks at the routes from an
overflow of 0.25 (``-routability_check_overflow 0.5`` in the outline's
settings; A0 keeps the default, so its layout does not move). It looked four
times, ended at 0.842 of the target vertically, raised its target density to
0.99 in three steps, and global routing ended without overflow (final report
0 / 0 / 0 on every layer; tightest area (1843.2, 432.0) to (1872.0, 460.8) um
at 95%). Detailed routing found 0 violations.

The antenna stage then stopped: ``scan_in[4]`` was left at a partial ratio of
1,259 on Metal5 (limit 200). Chain 4's first flop stands at (1345.4, 419.6)
um, so its pin net ran 950 um along the channel on Metal5 from the gap of
its pin. Metal5 is the top signal layer, so no bridge can break the run, and
the repair found no room for a diode (it reported ``scan_in[4]`` as not
repairable), also with the delay cell's dont_touch lifted in a trial
session.

compact-3: a buffer at the pin's nearest row
--------------------------------------------

Where diodes leave a port net over the limit, the antenna stage now puts a
buffer (``sg13g2_buf_4``) on it at the row point nearest its pin, removes the
net's wires, places the buffer legally and routes the two nets again. A0's
stage never reaches that step, since its repair leaves nothing. In
``compact-3``::

  port scan_in[4]: buffer antenna_port_buf12334 at (2270.40, 408.24)
  antenna violations after buffering 1 port nets: 0

========================================  ==============  ==============  ==============
figure                                    compact-1       compact-2       compact-3
========================================  ==============  ==============  ==============
looks at the routes in placement          3               4               4
global-route overflow, final              1 track         0               0
tightest global-route area                95%             95%             95%
setup, hold at global routing (ns)        +1.30, +0.10    +0.90, +0.10    +0.90, +0.10
detailed-route violations                 0               0               0
antenna violations left                   0               1               0
setup, slow corner (flow extraction)      +1.279          -               +1.018
hold, fast corner                         +0.096          -               +0.077
placed, routed utilization (check)        -               82.6%           82.6%, 83.6%
========================================  ==============  ==============  ==============

Own checks on ``compact-3``
---------------------------

``make own-checks-compact`` on the routed DEF and GDS::

  core 3109.44 x 1031.56 um, aspect 3.01
  cells 569702 um2, macros 2113338 um2, utilization 83.6%
  outline compact: aspect 2.80 to 3.20, utilization 78.0% to 90.0%
  check_floorplan: PASS
  spare area 17081 um2 of 569702 um2, 3.00% (goal 2.0%, missed)
  check_spares: PASS      (every kind within 59.8 um; clk_ring flop 59.3 um)
  check_scan: PASS        (7 chains of 658 or 659 on clk_core, 142 on clk_ring)
  check_route_layers: PASS
  check_gds: PASS         (TopMetal2: 0 shapes)
  SCAN PASS               (512 bits through each chain)
  XCHECK: 61 checks, 0 errors   (RTL and routed netlist)

``make check-floorplan-bars`` holds each routed outline against both sets of
bars::

  layout a0, bars a0: check_floorplan: PASS
  layout a0, bars compact: FAIL: aspect ratio 2.00 lies outside 2.80 to 3.20 of outline compact
                           FAIL: utilization 55.5% lies outside 78.0% to 90.0% of outline compact
  layout compact, bars a0: FAIL: aspect ratio 3.01 lies outside 1.80 to 2.20 of outline a0
                           FAIL: utilization 83.6% lies outside 52.5% to 65.0% of outline a0
  layout compact, bars compact: check_floorplan: PASS

Clock trees
-----------

The clocks report (``make clocks-report OUTLINE=compact``), against A0's of
run ``route-8``:

=========================  ==================  ==================
figure                     A0 (route-8)        compact-3
=========================  ==================  ==================
clk_core registers, slow   mean 0.991, skew    mean 0.879, skew
                           0.195 ns            0.187 ns
clk_core SRAMs, slow       mean 0.574 ns       mean 0.428 ns
SRAM lead, slow / fast     0.417 / 0.182 ns    0.451 / 0.197 ns
clk_ring registers, slow   mean 0.485, skew    mean 0.379, skew
                           0.025 ns            0.021 ns
clk_core registers, fast   mean 0.429, skew    mean 0.381, skew
                           0.080 ns            0.080 ns
=========================  ==================  ==================

Both roots enter from the south edge, ``clk_core`` at the middle gap and
``clk_ring`` below the west end column. Without the band their trunks are
261 um shorter, which takes 0.11 ns off every ``clk_core`` leaf and 0.11 ns
off the ring leaves at the slow corner. The shorter west and east edges carry
no clock. The SRAMs on the core edge keep their clock pins on the channel
side, so their branches are unchanged in length and the lead over the
registers grew by 0.034 ns.

Congestion map
--------------

``make congestion-map OUTLINE=compact`` routes the placement of the global
routing stage again with the open router (same layers and adjustments; 0
overflow there too) and reads its map at the macro gaps and channel ends
(usage of the adjusted resources, all layers, per 7.2 um cell; the picture is
``doc/images/congestion_compact.png``)::

  region             box (um)                          max %   mean %  cells
  north gap 1        (829,658)-(849,1043)               43.3     43.3    162
  north gap 2        (1554,658)-(1574,1043)             43.3     43.3    162
  north gap 3        (2280,658)-(2300,1043)             43.3     43.3    108
  south gap 1        (829,11)-(849,397)                 46.7     44.4    159
  south gap 2        (1554,11)-(1574,397)               50.0     46.7    159
  south gap 3        (2280,11)-(2300,397)               43.3     43.3    106
  channel west end   (10,407)-(160,648)                100.0     74.9    714
  channel east end   (2970,407)-(3120,648)             100.0     61.9    714
  channel            (10,407)-(3120,648)               100.0     74.3  14688

A0's map from the same script (``route-8``) reads 43 to 50% in the gaps, 75.0
and 60.0% mean at the west and east ends, and 74.5% over the channel: leaving
out the bands moved nothing where the routes crowd. The gaps carry only the
south pins, the ``clk_core`` trunk and the Metal5 straps. The full cells at
the west end lie where the west end column's rows meet the channel and its
pins (x 57 to 122 um); those at the east end are the map cells cut by the
east edge of banks 3 and 7 (x 2988 to 3010 um), whose blocked half counts as
used. The flow's own global route of ``compact-3`` puts its tightest area inside
the channel at 95%, against 91% in ``route-8``.

.. note::

   The clocks report figures above, and the shorter insertion and larger lead
   drawn from them, were timed without the routed wires (review G5). With the
   wires (run ``clocks-1``, on the derivative of run ``release-3``, which is this
   layout by its hash): ``clk_core`` registers 1.347 ns mean at the slow corner
   against A0's 1.679 ns, so the shorter trunks take 0.33 ns off ``clk_core``
   and 0.13 ns off ``clk_ring`` (0.583 against 0.715 ns); SRAM lead 0.592 ns
   slow and 0.280 ns fast, 0.044 ns longer than A0's.
