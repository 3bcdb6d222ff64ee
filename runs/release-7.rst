release-7: release 1.4 signed off, ten configurations
=====================================================

Run ``release-7`` was ``make -j3 signoff SIGNOFF_FLAGS=--record``
(``SIGNOFF_JOBS`` at its default of 8) in a fresh clone of commit 5aa7a6b,
with ``build/`` an empty folder. It laid out A0, the compact derivative, the
speed grade g125 and the low-power layout ``lp`` from synthesis to GDS at
four threads, held the first three against their releases by hash, applied
the ECO1 and A1 stages to each of the four bases once its base had held its
hashes (``lp`` has none yet), ran the whole sign-off of the ten
configurations, three at a time, each recording its figures in
``runs/signoff.csv``, the project's own checks on each, the equivalence
proof and the layer comparison of each of the eight revisions against its
own base, and the pin check of the grade, its revisions and ``lp`` against
A0's routed DEF. ``make handoff`` ran in the same clone, one configuration
after another as the layouts came to stand, beside the sign-offs. One CI
run (``.ci/run`` on commit cb48019, 24.2 minutes) shared the machine for the
first half hour. The run took 194 minutes and ended::

  SIGNOFF PASS harq_combiner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_g125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_compact_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_g125_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_a1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_compact_a1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_g125_a1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNED OFF: a0 eco1 a1 compact compact_eco1 compact_a1 g125 g125_eco1 g125_a1 lp

With ``--record`` the ``record`` check writes the figures and compares
nothing (``not applicable``). It wrote exactly the rows that were committed
for all ten: ``runs/signoff.csv`` came out unchanged.

Held layouts, pins and proofs
-----------------------------

``held-a0``, ``held-eco1``, ``held-a1``, ``held-compact``, ``held-g125``,
``held-compact_eco1``, ``held-compact_a1``, ``held-g125_eco1`` and
``held-g125_a1``, each::

  layout_hash: PASS, 2 files checked, 0 failures

``lp``'s layout is the one of run ``lp-3`` (DEF hash effe8301f2d0, GDS hash
57fdf7b0f99d), which run ``signoff-lp-1`` signed off. The ECO stages gave::

  A0       ECO1: 3 spares, 9 nets rerouted     A1: 51 spares, 118 nets rerouted
  compact  ECO1: 3 spares, 9 nets rerouted     A1: 51 spares, 115 nets rerouted
  g125     ECO1: 3 spares, 8 nets rerouted     A1: 52 spares, 119 nets rerouted
  lp       ECO1: 2 spares, 6 nets rerouted     A1: 51 spares, 121 nets rerouted

``prove-*`` on each of the eight revisions: equivalent, exit status 0, with
the proof's renamed registers equal to the stage's map (0 of 0 for each
ECO1, 8 of 8 for each A1). ``compare-*``: each revision against its own
base's GDS, ``compare_layers: PASS, only Metal1 to Metal5 and Via1 to Via4
differ``. ``pins-g125``, ``pins-g125_eco1``, ``pins-g125_a1`` and
``pins-lp``::

  pin_table: PASS: 334 signal pins (layer and box), 8 macros (master, place and orientation) and the die equal to build/flow/final.def

and each refused its three edited copies. ``eco-margin-selftest``: the grade
A1's check fails at a margin of 1.0 ns and names bank 1's clamp path.

Sign-off figures
----------------

Every figure of the nine configurations of release 1.3 equals that of run
``release-6``: setup +0.740, +0.740, +0.741, +0.906, +0.906, +0.906,
+0.614, +0.614 and +0.614 ns (A0, ECO1, A1, compact and its revisions, g125
and its revisions), hold +0.092, +0.082 and +0.063 ns by base, power 35.840,
35.845, 35.879, 36.326, 36.330, 36.367, 42.013, 42.018 and 42.061 mW.
``lp``'s equal those of run ``signoff-lp-1``: setup +1.268 ns, hold
+0.100 ns, power 33.674 mW, clock slew 113.6 ps, static drop 0.14% (VDD)
and 0.16% (VSS), DRC (3,004 s of deck time) and LVS clean.

Own checks
----------

On each of the ten: floorplan with its outline's bars, spares, scan, route
layers, nothing on TopMetal2, the scan shift through every chain
(``SCAN PASS``), the four-state reset check on the RTL and the routed
netlist, and the clocks report with its cross-check against the timer, all
passing.

Hand-off
--------

``make handoff-CONFIG`` for A0, ``lp``, ECO1, A1, the compact derivative and
its revisions, and the grade and its revisions, each as soon as its layout
and final timing stood, passed: every view written and read back, every
stand-alone SDC within 1% of the period of the flow's worst slack, every
revision's LEF and ``lp``'s equal to their base's, the renamed GDS of the
derivatives equal to the signed-off one on every layer, and the grade's view
check. The ten took 157 minutes from the start of the run, most of it
waiting for layouts. The hand-off of ``lp`` was made again at commit 3a9082d
in the same clone, which adds its power report (33.278 mW by the flow's
estimate of the routed layout).
