release-5: release 1.2 signed off, five configurations
======================================================

Run ``release-5`` was ``make -j3 signoff`` (``SIGNOFF_JOBS`` at its default
of 8, no ``--record``) in a fresh clone of commit 8ca36c1, with ``build/`` an
empty folder. It laid out A0, the compact derivative and the speed grade g125
from synthesis to GDS at four threads, applied the ECO1 and A1 stages to A0,
held A0, ECO1 and A1 against the layouts of release 1.0 and the derivative
against that of release 1.1, checked the grade's die, macros and pins against
A0's routed DEF, ran the whole sign-off of the five configurations, three at
a time, the project's own checks on each and the layer comparison of ECO1 and
A1 with A0. ``make handoff`` ran in the same clone once the layouts stood,
beside the last two sign-offs. The run took 80 minutes and ended::

  SIGNOFF PASS harq_combiner: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_g125: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_a1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNED OFF: a0 eco1 a1 compact g125

The ``record`` check compared each configuration's figures with
``runs/signoff.csv`` and passed all 17 items of each, the grade's against the
row that run ``g125-2`` recorded.

Held layouts and pins
---------------------

``held-a0``, ``held-eco1``, ``held-a1`` and ``held-compact``, each::

  same  def  build/<flow>/final.def
  same  gds  build/<flow>/final.gds
  layout_hash: PASS, 2 files checked, 0 failures

``pins-g125``::

  pin_table: PASS: 334 signal pins (layer and box), 8 macros (master, place and orientation) and the die equal to build/flow/final.def

The grade's DEF and GDS equal those of run ``g125-2`` (the DEF byte for
byte, the GDS by the hash of ``scripts/layout_hash.py``).

Sign-off figures
----------------

=====================================  ==============  ==============  ==============  ==============  ==============
figure                                 A0              ECO1            A1              compact         g125
=====================================  ==============  ==============  ==============  ==============  ==============
``clk_core`` period                    9.433 ns        9.433 ns        9.433 ns        9.433 ns        8.0 ns
setup slack, func, slow corner         +0.740 ns       +0.740 ns       +0.741 ns       +0.906 ns       +0.614 ns
hold slack, fast corner                +0.092 ns       +0.092 ns       +0.092 ns       +0.082 ns       +0.063 ns
static drop, VDD and VSS               0.17%, 0.14%    0.17%, 0.14%    0.17%, 0.14%    0.15%, 0.14%    0.19%, 0.19%
power on the workload run              35.8 mW         35.8 mW         35.9 mW         36.3 mW         42.0 mW
peak and frame throughput (M/s)        848.1, 836.2    848.1, 836.2    848.1, 836.2    848.1, 836.2    1000, 985.7
die area                               4,933,063 um²   same            same            3,299,350 um²   4,933,063 um²
DRC (deck time), LVS                   clean (2453 s)  clean (2069 s)  clean (2033 s)  clean (2404 s)  clean (2096 s)
=====================================  ==============  ==============  ==============  ==============  ==============

The figures of A0, ECO1, A1 and the compact derivative equal those of run
``release-4``, and the grade's those of run ``g125-2``.

Own checks
----------

On each configuration: ``check_floorplan`` (the grade with A0's bars),
``check_spares`` (3.06% A0, 3.00% compact, 2.97% g125), ``check_scan``,
``check_route_layers`` and ``check_gds`` PASS; ``SCAN PASS``; ``XCHECK: 61
checks, 0 errors`` on the RTL and the routed netlist. The layer comparisons of
ECO1 and A1 with A0: ``34 layers compared, 8 differ``, ``compare_layers:
PASS, only Metal1 to Metal5 and Via1 to Via4 differ``. The clocks report and
its cross-check passed on every configuration, with the figures of run
``release-4`` and, on the grade, those of run ``g125-2`` (registers at
1.551 ns slow and 0.728 ns fast, SRAM lead 0.794 ns, read registers 1.25 to
1.45 ns after their SRAM).

Hand-off
--------

``make handoff`` wrote and checked the views of all five in 17 minutes
(beside the two ECO sign-offs). Every view check passed (``check_handoff: 12
views pass`` for each folder under the signed-off and the renamed names),
both renamed GDS files equal their signed-off ones on every layer, and each
stand-alone SDC is within 1% of the period of the flow's timing (on the
grade, 0.067 ns at most, at the fast corner's setup, against its limit of
0.080 ns). The grade's own view check::

  336 pins against 336, 499 shapes of A0, 0 pins differ
  build/handoff/g125/harq_combiner_g125_func.sdc: clk_core period 8 ns
  build/handoff/g125/harq_combiner_g125_slow.lib: minimum_period 7.40297 ns, margin +0.597 ns (ok)
  check_grade_views_handoff: PASS

After the release, ``runs/release-1.2.layouts`` holds the grade's DEF and
GDS hashes from this run's build, and ``make signoff`` checks them
(``held-g125``); the working tree's build of run ``g125-2`` passes that
check. The fresh-clone CI of the release commit (with its hash named,
162053f) passed in 9.6 minutes.
