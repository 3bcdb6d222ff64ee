release-9: a release run of eleven configurations, stopped at the SRAM count's self-test
========================================================================================

``make -j3 signoff`` (``SIGNOFF_JOBS`` at its default of 8, ``THREADS`` at 4) in a fresh clone
of commit 9d7d9dc, with ``build/`` an empty folder, and ``make handoff-CONFIG`` in the same clone
as the layouts came to stand. A first start at 06:59 stopped within two minutes when the disk
filled (``No space left on device`` from the router and the GDS writer); the folders of older
runs were removed and the run started again from an empty ``build/`` at 07:03. It ran 224.7
minutes and ended with exit 2::

  SIGNOFF PASS harq_combiner: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_g125: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF OPEN harq_combiner_m512 (not signed off): 29 passed; open: goals; not applicable: ...
  NOT SIGNED OFF: harq_combiner_m512 ends OPEN, its open items listed in signoff/pending
  SIGNOFF PASS harq_combiner_eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_compact_eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_g125_eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_a1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_compact_a1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_g125_a1: 31 passed; not applicable: rebuilt, levels, faults
  == SRAM count of a0: build on build/flow/final.v
  %Error: Specified --top-module 'harq_tb' was not found in design.
  make: *** [make/sram_power.mk:58: build/flow/sram_count/obj/bench] Error 1

What it showed:

- The ten released layouts rebuilt to their held hashes (``layout_hash: PASS`` ten times), and
  the derivative m512's DEF came out byte for byte that of run ``m512-1`` (sha256 e2e5807b...).
- All eleven whole sign-offs ran without ``--record`` (``SIGNOFF_FLAGS`` empty), so the record
  check compared each report with ``runs/signoff.csv`` and passed on each, and every figure of
  each report equals its row there (15 figures a configuration, 16 for m512). (An earlier text of
  this record said they ran with ``--record``; the run's log shows the record check comparing,
  17 items a configuration and 18 for m512.) Ten configurations end SIGNOFF PASS; m512 ends SIGNOFF OPEN with its one open item,
  the power goal without the SRAMs (28.661 mW against 28.0), listed in ``signoff/pending``.
- The own checks passed on all eleven (floorplan, spares, scan, route layers, nothing on
  TopMetal2, scan shift, the four-state reset check, the clocks cross-check), the ten
  equivalence proofs of the revisions (the six signed ones and those of ``lp`` and m512) gave
  EQUIVALENT, and the ten layer comparisons passed. The SRAM counts passed on nine; those of
  compact A1 and g125 A1 were not started once the run had stopped, and were made afterwards in
  the same clone (below).

Why it stopped: the SRAM count's self-test was a prerequisite of A0's sign-off in the top-level
make, and through its own file prerequisites (A0's count, the count's bench, A0's routed netlist and
its databases) the top-level make held a second copy of A0's layout rules beside the make that
``layout-a0`` starts. The log reads as follows: the top-level make found A0's ``1_synth.v`` missing
when it first looked, at the start, and synthesized A0 again at 07:08, once a job slot was free and
long after the layout's own make had built it; it then laid A0's stages out again one by one as
slots freed (the databases are dated 08:08 to 10:14), each with the same content; and at the end it
built the count's bench again, since the netlist was now newer than the count, without the bench's
files, which only a make started for ``sram-power`` reads from the design file. The correction
(commit 982a66a) runs the self-test in a make of its own, as each SRAM count runs, so
that the top-level make holds no file of a layout's folder, and makes each database an order-only
prerequisite of the next, so that only the content stamps redo a stage. Read with ``make -n -d
signoff MAKE=true`` (recursion off), the top-level make's graph held A0's ``1_synth.v`` and its
stage databases and stamps before the correction, and holds no file under ``build/`` after it;
touching A0's floorplan, netlist and placement databases redoes nothing after it (the make files
before it laid A0 out again from the scan swap on), and a changed fill script redoes only the fill,
with A0's layout still at its held hashes.

The A0 databases that the later makes wrote had the same content: A0's layout still gave
``layout_hash: PASS`` after the run. But its GDS was left older than its database, and the
hand-off guard that refuses such a pair stopped the hand-offs of ECO1, g125 ECO1, A1 and g125 A1
during the run.

Made afterwards in the same clone, with the clone's own make files: ``make sram-power`` of compact
A1 and g125 A1 (``sram_power: PASS`` on both), A0's GDS written again from its database (its held
hashes still pass), and the four hand-offs that the guard had stopped. The self-test was started
there too, as ``make sram-power-selftest CONFIG=a0``; with the clone's make files that target still
asks for A0's whole sign-off first, which therefore ran a second time in the clone and emptied the
run's first A0 sign-off folder (its verdict and figures are in the run's log, above, and were
compared with the record before). The second A0 sign-off ended SIGNOFF PASS (30 passed) with every
figure equal to its row in ``runs/signoff.csv``, A0's SRAM count passed again (53.991 mW with the
counted SRAMs), and the self-test refused all 18 edited copies (``sram_power_cases: PASS``).

Hand-off
--------

All eleven hand-offs passed: those of A0, the compact derivative, g125, ``lp``, compact ECO1 and
compact A1 beside the run, m512's after it (VDD and VSS IR 0.31% and 0.24% plain, 0.18% and 0.17%
at the counted SRAM power of 19.204 mW, total 47.865 mW with the counted SRAMs), and those of
ECO1, g125 ECO1, A1 and g125 A1 after A0's GDS was written again.

Release
-------

No release was made: the run did not end with every step passed, and a whole run of the corrected
make files (about 225 minutes) did not fit in what was left of the session. Release 1.5 waits for
it.
