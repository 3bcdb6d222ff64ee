Whole sign-off of compact A1 and grade A1 before the release
============================================================

Run ``signoff-rev-1`` ran the whole ``signoff run`` of
``harq_combiner_compact_a1`` and ``harq_combiner_g125_a1`` side by side at
7 cores each (``make signoff-run-compact_a1 signoff-run-g125_a1
SIGNOFF_JOBS=7``), on the layouts of runs ``eco-compact-2`` and
``g125-eco-1`` as the working tree of commit 80682b6 rebuilt them, and
without ``--record``. A1 carries both changes, so these two were run ahead of
the release to find any fault of the new configurations early.

Every check passed but one, in both runs::

  PASS  drc          3 of 3 items passed, 1877 s     (compact A1)
  PASS  drc          3 of 3 items passed, 2032 s     (grade A1)
  PASS  goals        7 of 7 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for harq_combiner_g125_a1: run once with --record, and commit it
  SIGNOFF FAIL harq_combiner_g125_a1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

A new configuration is signed off only once a run has recorded its figures
in ``runs/signoff.csv``, so neither is signed off by this run; the release run
(``release-6``) records all nine. The figures that the runs gave:

=====================  ==============  ==============  ===============
figure                 compact         compact A1      g125 A1
                       (release-5)                     
=====================  ==============  ==============  ===============
setup slack, slow      +0.906 ns       +0.906 ns       +0.614 ns
hold slack             +0.082 ns       +0.082 ns       +0.063 ns
power, typical         36.33 mW        36.37 mW        42.06 mW
                                                       (g125: 42.01)
IR drop, VDD and VSS   0.15%, 0.14%    0.15%, 0.14%    0.19%, 0.19%
synthesized cells      24,369          24,349          24,295
peak, frame M/s        848.1, 836.2    848.1, 836.2    1000, 985.7
=====================  ==============  ==============  ===============

The worst setup and hold paths of each revision are its base's, and both
sign-offs read the same worst slacks as their bases'. Each run took about 40
minutes, most of it in the DRC deck, beside the other and a CI run.
