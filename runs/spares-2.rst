Smaller spare cluster
=====================

Run ``spares-2`` took commit 69c27af (the lattice of ``spares-1``, the new
spare check of 63a5c74 and a smaller cluster) through detailed placement, and
then through clock trees, repair and global routing to compare overflow.

Cause
-----

The A0 cluster held a multiplexer, a four-fold buffer and both tie cells,
139.7 um² a site. The A1 changes use an INV, NOR2, NAND2, A21OI, a buffer
and a ``clk_core`` flop, and no multiplexer. A buffer that leads a long net
every millimetre needs no more than one-fold drive (the specification gives
the figures).

Fix
---

The cluster is now ``tiehi``, ``inv_1``, ``nand2_1``, ``nor2_1``,
``a21oi_1`` and ``buf_1`` under a ``sdfrbpq_1``, 107.0 um², and the
``clk_ring`` cluster is a ``tiehi`` and a ``sdfrbpq_1``, 70.8 um². Unused
inputs and the flop's reset hang on the cluster's own ``tiehi``. The spare
check now also fails when a tied spare input is not driven by a tie cell of
its level within 60 um. It was seen to fail on two copies of the
``spares-1`` DEF: one with ``spare_5_tiehi`` moved 200 um west (204.1 um
from ``spare_5_sdfrbpq_1``) and one with that cell made a ``tielo``.

Result
------

====================================  ===============  ===============
figure                                route-5          spares-2
====================================  ===============  ===============
gate clusters, ``clk_ring`` clusters  264, 31          156, 19
spare area share (check_spares)       7.04%            3.36%
worst row point, every gate kind      51.6 um          59.8 um
worst row point, ``clk_core`` flop    51.6 um          59.8 um
worst row point, ``clk_ring`` flop    46.9 um          59.3 um
tie cell to tied input, farthest      -                9.6 um
placed cell area over the core        55.3%            54.9%
setup WNS after placement             +0.64 ns         +0.66 ns
global-route overflow, final          0                0
====================================  ===============  ===============

After repair at global routing, setup WNS is +0.97 ns and hold WNS +0.10 ns
(A0: +0.74 and +0.10). The floorplan, scan and layer checks pass. Detailed
routing, the ECO stages on these spares and sign-off were not run.
