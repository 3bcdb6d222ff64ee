End-column rows for their units only
=====================================

Run ``spares-3`` took commit 27903d0 (``spares-2`` with no rows beyond the
channel at the east end) through detailed placement, clock trees, repair and
global routing.

Cause
-----

Both end columns had rows 121 um above and below the channel, 27,500 um² of
rows at each end that the spares must cover. The west end holds the channel
table, ring node and ring bridge (45,400 um² placed in 54,600 um² of rows).
The east end holds the output stage (19,700 um² placed), which fits the
27,100 um² of channel rows in its end column, and the placer filled the rest
with tag logic that the channel can take.

Fix
---

``end_rows_reach`` is now given per end, 120 um at the west and none at the
east. The channel's lattice runs on to the east edge of the core::

  lattice over 10.1 548.1 123.4 1028.2: 14 sites
  lattice over 123.4 669.1 3119.5 907.2: 132 sites
  147 clusters: 146 on the lattice, 1 to fill gaps, 0 dropped as spare

Result
------

====================================  ===============  ===============
figure                                route-5          spares-3
====================================  ===============  ===============
row area                              0.795 mm²        0.768 mm²
gate clusters, ``clk_ring`` clusters  264, 31          147, 23
spare area share (check_spares)       7.04%            3.24%
worst row point, every gate kind      51.6 um          59.8 um
worst row point, ``clk_core`` flop    51.6 um          59.8 um
worst row point, ``clk_ring`` flop    46.9 um          59.3 um
placed cells over the row area        70.2%            69.7%
placed cell area over the core        55.3%            54.8%
setup WNS after placement             +0.64 ns         +0.61 ns
overflow of the first global routes   2,939 tracks     3,520 tracks
global-route overflow, final          0                0
tightest global-route area            92%              91%
setup, hold WNS at global routing     +0.74, +0.10 ns  +1.02, +0.10 ns
====================================  ===============  ===============

The global placer, which runs before the spares, sees 27,500 um² less room and
raises its target density to 0.91 against 0.85, and its first routes overflow
more. Repair and the extra iterations still end with no edge over capacity.
The ring flops spread further east (the ring domain's box reaches x = 209 um
against 141 um), so ``clk_ring`` needs 23 clusters against 19. The floorplan,
scan and layer checks pass.

This is the attempt kept: it holds 60 um for every kind with the smallest
share. Detailed routing, the ECO stages on these spares, the equivalence check
and sign-off were not run. The routed A0 layout keeps its own spares until the
flow is run again.
