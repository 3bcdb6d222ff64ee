Spare lattice on each cell's own centre
=======================================

Run ``spares-1`` took commit f042c8b through detailed placement
(``make place`` in a build folder of its own, synthesis reused from the A0
build, four threads). Only the spare stage and the floorplan's spare estimate
changed. The cluster is the A0 one.

Cause
-----

The A0 lattice was a checkerboard of cluster centres at a pitch of 50.15 um,
60 um less the cluster's widest cell offset and half a site and a row for
snapping. Each lost micrometre of pitch costs about 4% more sites, and the
checkerboard also wastes sites at the channel's edges, so the 238 um channel
and the end columns took 264 gate clusters and 31 ``clk_ring`` clusters.

Fix
---

The spare stage now lays staggered lines of clusters along each strip of rows
(the channel between the end columns, and each end column over its full
height), as the specification derives them, with the line positions and
spacings on the row and site grid and each kind counted at its own centre.
Clusters that a conflict or a strip's end leaves short are followed by gap
clusters, and clusters that every kind can spare are dropped. The spare log::

  lattice over 10.1 548.1 123.4 1028.2: 14 sites
  lattice over 123.4 669.1 3005.8 907.2: 138 sites
  168 clusters: 166 on the lattice, 2 to fill gaps, 0 dropped as spare
  20 clusters: 17 on the lattice, 4 to fill gaps, 1 dropped as spare

Result
------

====================================  ===============  ===============
figure                                route-5          spares-1
====================================  ===============  ===============
gate clusters, ``clk_ring`` clusters  264, 31          168, 20
spare area share (check_spares)       7.04%            4.60%
worst row point, gates and flop       51.6 um          59.7 um
worst row point, ``clk_ring`` flop    46.9 um          59.4 um
placed cell area over the core        55.3%            55.0%
setup WNS after placement             +0.64 ns         +0.58 ns
====================================  ===============  ===============

Per kind, ``check_spares`` gives 59.7 um for ``inv``, ``nand2``, ``nor2`` and
the ``clk_core`` flop, 59.0 um for ``mux2``, 58.8 um for ``aoi21`` and 58.9 um
for the buffer. The floorplan, scan and layer checks pass. The lattice is
laid to exactly 60 um, so the margin left is what the grid leaves. Clock
trees, routing and sign-off were not run.
