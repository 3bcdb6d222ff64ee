Spare reach of every kind over every row
========================================

Run ``spares-4`` rebuilt all fifteen layouts from commit 6abb981 in an empty
build folder (``make -j3 THREADS=4``: the eleven released layouts held their
hashes, and the revisions of ``lp`` and m512 were built from their held bases),
then ran the own checks of ``make signoff`` (``own-checks-CONFIG``: floorplan,
spares, scan, route layers and the clocks cross-check) on each routed DEF
twice: with the spare check of commit 8466f1f and the pending list before
the row ``spare_ring_reach``, then with the pending list of commit 0a2b721,
which adds the row. The layouts are the same in both.

Cause
-----

The spare check measured the gate kinds and the ``clk_core`` flops over every
row point, and the ``clk_ring`` flops only over the rows inside the box of the
ring node's own flops. The flow lays the ``clk_ring`` clusters over those rows
alone, so the check passed a layout whose ``clk_ring`` spares cover the west
end only, and the records from run ``spares-3`` on (``route-8``, the sign-off
and release runs) give the ``clk_ring`` flops' figure over the ring node's rows
(59.3 um) within "every kind". From commit 8466f1f the check measures every
kind over every row point and fails on a kind beyond 60 um unless the pending
list names the miss under the kind's own key.

Before the row (commit 8466f1f)
-------------------------------

The spare check failed on all fifteen layouts, on the ``clk_ring`` flops alone;
the floorplan and scan checks passed on all fifteen. A0's log::

  flop_clk_core: farthest row point 59.8 um away, at 1660.08 669.06
  flop_clk_ring: farthest row point 2966.1 um away, at 3119.52 706.86
  FAIL: flop_clk_ring leaves a row point 2966.1 um from its nearest spare
  flop_clk_ring in the ring node's rows: farthest row point 59.3 um away, at 51.480000000000004 945.0
  spare area 17364 um2 of 567158 um2, 3.06% (goal 2.0%, missed)
  check_spares: 1 failure(s)

With the row (commit 0a2b721)
-----------------------------

The own checks passed on all fifteen layouts, and the spare check printed the
miss on each. m512's log::

  flop_clk_ring: farthest row point 3183.0 um away, at 3274.08 665.28
  MISS: flop_clk_ring leaves a row point 3183.0 um from its nearest spare, against 60 um; open, listed in signoff/pending as spare_ring_reach
  flop_clk_ring in the ring node's rows: farthest row point 59.3 um away, at 72.96000000000001 1013.04
  spare area 22105 um2 of 588140 um2, 3.76% (goal 2.0%, missed)
  check_spares: PASS

Figures
-------

The farthest row point from its nearest spare, by the check over every row
point of the routed DEF (three revisions of a base have their base's cells and
the same figures):

==========================  ==================  ===============  ==============  ===============  ===========
layouts                     gates and           ``clk_ring``     ``clk_ring``,   ``clk_ring``     spare share
                            ``clk_core`` flops  flops            ring node's     spare flops
                                                                 rows
==========================  ==================  ===============  ==============  ===============  ===========
A0, ECO1, A1                59.8 um             2,966.1 um       59.3 um         23               3.06%
compact, ECO1, A1           59.8 um             3,045.8 um       59.3 um         19               3.00%
g125, ECO1, A1              59.8 um             3,034.3 um       59.3 um         19               2.97%
lp, ECO1, A1                59.8 um             3,047.2 um       59.3 um         19               3.06%
m512, ECO1, A1              59.9 um             3,183.0 um       59.3 um         31               3.76%
==========================  ==================  ===============  ==============  ===============  ===========

The farthest point lies at the east end of the core in every layout, almost
the whole die width from the ring node's rows.

Self-test
---------

``make check-spares-selftest SPARES_SELFTEST_DEF=build/flow/final.def`` on
A0's routed DEF (4 min 46 s)::

  without the row: FAIL: flop_clk_ring leaves a row point 2966.1 um from its nearest spare check_spares: 1 failure(s)
  with the row: MISS: flop_clk_ring leaves a row point 2966.1 um from its nearest spare, against 60 um; open, listed in signoff/pending as spare_ring_reach check_spares: PASS
  met at 4 mm: FAIL: flop_clk_ring is within 2966.1 um of every row point, but signoff/pending still lists it as spare_ring_reach check_spares: 1 failure(s)
  check-spares-selftest: PASS

What was not run
----------------

No layout was changed and no sign-off was run again: the check is the
project's own, and sign-off does not measure spare reach. Meeting the reach
would need ``clk_ring`` clusters on the gate clusters' lattice over every row
(about 124 more on A0, about 8,800 um², the share to about 4.5%, counted from
the lattice of 147 gate clusters and the 70.8 um² ring cluster, not laid out),
a ``clk_ring`` tree across the die, and a new layout, ECO stages and sign-off
of every configuration: new base layers under revisions that are metal-only
on the released ones.
