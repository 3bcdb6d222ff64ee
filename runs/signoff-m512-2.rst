signoff-m512-2: the derivative's sign-off recorded
==================================================

``signoff run signoff/harq_combiner_m512.toml -j 4 --record`` on the layout of run ``m512-1``
(commit f1c0bb0; the layout rebuilt at eight threads to the same DEF), with the power goal listed
in ``signoff/pending`` (commit 2f4f9e8), 64 minutes with other runs beside it::

  OPEN  goals        3 of 4 items passed
          fail power_without_macros_mw: 28.661 (at most 28) [open: ...]
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN harq_combiner_m512 (not signed off): 28 passed; open: goals;
          not applicable: frozen, rebuilt, levels, faults, record

Every figure equals that of run ``signoff-m512-1`` (power_mw 32.068, setup +0.15576 ns, hold
+0.07554 ns, die 5,487,762 um²). The sixteen figures of the derivative now stand in
``runs/signoff.csv``, so the next run's record check compares against them.
