release-10: release 1.5, ten configurations signed off and the derivative m512 open
===================================================================================

``make -j3 signoff`` (``SIGNOFF_JOBS`` at its default of 8, ``THREADS`` at 4, no
``SIGNOFF_FLAGS``) in a fresh clone of commit 8b1fa1a, with ``build/`` an empty folder, from
12:17 to 15:26 (189.7 minutes, 6.4 GB at most in one process), and then ``make handoff-CONFIG``
for all eleven configurations in the same clone. Nothing else ran on the machine but one
``signoff run --only power`` of A0 in another folder in the first five minutes (below). The run
ended with exit 0::

  SIGNOFF PASS harq_combiner: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_g125: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF OPEN harq_combiner_m512 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
  NOT SIGNED OFF: harq_combiner_m512 ends OPEN, its open items listed in signoff/pending
  SIGNOFF PASS harq_combiner_eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_g125_eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_compact_eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_a1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_compact_a1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_g125_a1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNED OFF: a0 eco1 a1 compact compact_eco1 compact_a1 g125 g125_eco1 g125_a1 lp
  OPEN, NOT SIGNED OFF: m512

What it showed:

- The ten released layouts rebuilt to their held hashes (``layout_hash: PASS, 2 files checked,
  0 failures`` ten times). The derivative m512 has no held layout yet; its DEF and GDS came out
  with the hashes of runs ``m512-1`` and ``release-9`` (DEF sha256 e2e5807b..., GDS 94a0530e...
  by ``scripts/layout_hash.py``).
- Each whole sign-off ran without ``--record``, so its ``record`` check compared the report's
  figures with ``runs/signoff.csv`` and passed on all eleven (17 items, 18 on m512).
  ``runs/signoff.csv`` is unchanged. A comparison of each ``report.json`` with the record, figure
  by figure, found all equal (15 figures a configuration, 16 for m512), so every figure of the
  README's tables that names runs ``release-7``, ``signoff-lp-1`` or ``signoff-m512-1`` stands as
  written. m512 ends SIGNOFF OPEN with its one open item, the power goal without the SRAMs
  (``power_mw`` 32.068 less ``macro_power_mw`` 3.407: 28.661 mW against 28.0), listed in
  ``signoff/pending``.
- The own checks passed on all eleven (floorplan, spares, scan, route layers, nothing on
  TopMetal2, scan shift, the four-state reset check, the clocks report with its cross-check),
  the ten equivalence proofs of the revisions (the six signed ones, ``lp``'s and m512's) gave
  ``EQUIVALENT (exit 0)``, the ten layer comparisons gave ``compare_layers: PASS, only Metal1 to
  Metal5 and Via1 to Via4 differ``, and the pin checks of g125, its revisions and ``lp`` against
  A0's routed DEF passed, each with its three edited copies refused.
- The SRAM count passed on all eleven (``sram_power: PASS``; m512 19.204 mW counted, 47.865 mW
  with the counted SRAMs, on a workload that ended at 228.4 us as sign-off's did), and its
  self-test, now in a make of its own, refused all 18 edited copies (``sram_power_cases: PASS``).
- The correction of review row B9 held: A0 was synthesized once (one synthesis of
  ``build/flow/synth`` in the log), and its netlist, stage databases, DEF and GDS are all dated
  12:17:41 to 12:18:38, from its one layout at the start of the run; none was written again.

Sign-off's SRAM pricing, tried again
------------------------------------

The ``sram_power`` row of ``signoff/pending`` is a fault of the sign-off command. It was tried
again with the command as installed (``signoff 1.6d``): ``signoff run signoff/harq_combiner.toml
--only power`` on A0's layout gave ``macro_power_mw`` 7.623 and ``power_mw`` 35.840, and this
run's whole sign-offs gave the same SRAM rows as before on all eleven configurations (A0
7.623 mW, m512 3.407 mW), against 25.774 mW and 19.204 mW counted. The row stays open.

Hand-off
--------

``make handoff-a0`` first, then three streams at four threads each, once ``make signoff`` had
ended: ECO1, A1 and ``lp``; compact, compact ECO1, compact A1 and m512; g125, g125 ECO1 and g125
A1. All eleven ended with exit 0, from 15:27 to 15:52 (25 minutes; m512's 9.5 minutes, the
others 2 to 5 each), each with ``check_handoff: 12 views pass`` (and on the derivatives and the
grade the cell name in the GDS and the views). m512's views gave VDD and VSS IR drop 0.31% and
0.24% at sign-off's power and 0.18% and 0.17% at the counted SRAM power of 19.204 mW (design
power 47.854 mW in the IR check, 47.865 mW by the count), the power classes summing to sign-off's
total, and clock-to-output 4.323 ns slow, 2.614 typical and 1.645 fast, as in run ``release-9``.

Release
-------

Every step of ``make signoff`` passed, every figure equals the record and the README, and the
ten released configurations are signed off; m512 is not signed off, since its power goal without
the SRAMs is open. The release commit carries this record and the README of release 1.5, and is
tagged ``v1.5``. After it, m512's layout of this run is held by hash
(``runs/release-1.5.layouts``), and its ECO1 and A1 stages then start from the held layout.
