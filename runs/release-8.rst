release-8: a release run of eleven configurations, stopped at the derivative's pin check
=========================================================================================

``make -j3 signoff`` (``SIGNOFF_JOBS`` at its default of 8, ``THREADS`` at 4) in a fresh clone
of commit 0ca4d7a, with ``build/`` an empty folder, and ``make handoff-a0``, ``-compact``,
``-g125`` and ``-lp`` in the same clone as their layouts came to stand. It ran 95 minutes and
ended with exit 2::

  SIGNOFF PASS harq_combiner: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_g125: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF OPEN harq_combiner_m512 (not signed off): 29 passed; open: goals; not applicable: ...
  NOT SIGNED OFF: harq_combiner_m512 ends OPEN, its open items listed in signoff/pending
  make[1]: *** [Makefile:400: check-pins] Error 1
  make: *** [make/signoff.mk:108: pins-m512] Error 2

What it showed:

- The five bases rebuilt from synthesis at four threads. A0, the compact derivative, the grade
  and ``lp`` held their release hashes (``layout_hash: PASS`` four times), and the derivative
  m512's DEF came out byte for byte that of run ``m512-1`` (built at eight threads).
- Each of the five whole sign-offs compared its figures with ``runs/signoff.csv`` (the record
  check passed on all five, m512's included), and the own checks passed on each: floorplan,
  spares, scan, route layers, nothing on TopMetal2, scan shift, the four-state reset check and
  the clocks cross-check.
- The hand-offs of A0, the compact derivative, the grade and ``lp`` passed.

The run stopped because ``make signoff`` asked the derivative for the pin check against A0's
routed DEF, which is meant for the grade and ``lp`` and was keyed on ``lp``'s power settings, which
m512 takes too. Commit fc14afa keys it on A0's memory as well. The revisions, the SRAM counts in
``make signoff`` and the release were not reached; release 1.5 needs a whole run of a later
commit.
