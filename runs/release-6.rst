release-6: release 1.3 signed off, nine configurations
======================================================

Run ``release-6`` was ``make -j3 signoff SIGNOFF_FLAGS=--record``
(``SIGNOFF_JOBS`` at its default of 8) in a fresh clone of commit ae14a6c,
with ``build/`` an empty folder. It laid out A0, the compact derivative and
the speed grade g125 from synthesis to GDS at four threads, held each against
its release by hash, applied the ECO1 and A1 stages to each base once its
hash check had passed, ran the whole sign-off of the nine configurations,
three at a time, each recording its figures in ``runs/signoff.csv``, the
project's own checks on each, the equivalence proof and the layer comparison
of each revision against its own base, and the pin check of the grade and
its revisions against A0's routed DEF. ``make handoff`` ran in the same
clone in three parts as the layouts came to stand, beside the sign-offs.
The run took 117 minutes and ended::

  SIGNOFF PASS harq_combiner_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_g125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_compact_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_g125_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_compact_a1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_g125_a1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_a1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNED OFF: a0 eco1 a1 compact compact_eco1 compact_a1 g125 g125_eco1 g125_a1

With ``--record`` the ``record`` check writes the figures and compares
nothing (``not applicable``). For the five configurations of release 1.2 it
wrote exactly the rows that were committed: ``runs/signoff.csv`` changed only
by the 60 rows of the four new configurations, which this release commits.

Held layouts, pins and proofs
-----------------------------

``held-a0``, ``held-eco1``, ``held-a1``, ``held-compact`` and ``held-g125``,
each::

  layout_hash: PASS, 2 files checked, 0 failures

Each ECO stage started only after its base's check had passed. The stages
gave the spares and nets of runs ``eco-a1``, ``eco-compact-2`` and
``g125-eco-1``::

  A0       ECO1: 3 spares, 9 nets rerouted     A1: 51 spares, 118 nets rerouted
  compact  ECO1: 3 spares, 9 nets rerouted     A1: 51 spares, 115 nets rerouted
  g125     ECO1: 3 spares, 8 nets rerouted     A1: 52 spares, 119 nets rerouted

Counted against its base, as sign-off's ``nets_rerouted`` goal gives it,
each ECO1 rerouted 9, 9 and 8 nets and each A1 132, 132 and 140.

``prove-*`` on each of the six revisions: equivalent, exit status 0, with
the proof's renamed registers equal to the stage's map (0 of 0 for each ECO1,
8 of 8 for each A1). ``compare-*``: each revision against its own base's GDS,
``compare_layers: PASS, only Metal1 to Metal5 and Via1 to Via4 differ``.
``pins-g125``, ``pins-g125_eco1`` and ``pins-g125_a1``::

  pin_table: PASS: 334 signal pins (layer and box), 8 macros (master, place and orientation) and the die equal to build/flow/final.def

and each refused its three edited copies. ``eco-margin-selftest``: the grade
A1's check fails at a margin of 1.0 ns and names bank 1's clamp path.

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
DRC (deck time), LVS                   clean (2035 s)  clean (2338 s)  clean (1971 s)  clean (2012 s)  clean (1894 s)
=====================================  ==============  ==============  ==============  ==============  ==============

=====================================  ==============  ==============  ==============  ==============
figure                                 compact ECO1    compact A1      g125 ECO1       g125 A1
=====================================  ==============  ==============  ==============  ==============
``clk_core`` period                    9.433 ns        9.433 ns        8.0 ns          8.0 ns
setup slack, func, slow corner         +0.906 ns       +0.906 ns       +0.614 ns       +0.614 ns
hold slack, fast corner                +0.082 ns       +0.082 ns       +0.063 ns       +0.063 ns
static drop, VDD and VSS               0.15%, 0.14%    0.15%, 0.14%    0.19%, 0.19%    0.19%, 0.19%
power on the workload run              36.3 mW         36.4 mW         42.0 mW         42.1 mW
peak and frame throughput (M/s)        848.1, 836.2    848.1, 836.2    1000, 985.7     1000, 985.7
die area                               3,299,350 um²   same            4,933,063 um²   same
synthesized cells                      24,359          24,349          24,367          24,295
DRC (deck time), LVS                   clean (2148 s)  clean (2085 s)  clean (2042 s)  clean (2036 s)
=====================================  ==============  ==============  ==============  ==============

The figures of the five configurations of release 1.2 equal those of run
``release-5``, and those of compact A1 and grade A1 those of run
``signoff-rev-1``.

Own checks
----------

On each configuration: ``check_floorplan`` (with its outline's bars),
``check_spares`` (3.06% for A0 and its revisions, 3.00% for the compact
derivative and its revisions, 2.97% for the grade and its revisions; every
kind within 59.8 um), ``check_scan``, ``check_route_layers`` and
``check_gds`` PASS; ``SCAN PASS`` through every chain; ``XCHECK: 61 checks,
0 errors`` on the RTL and the routed netlist; the clocks report and its
cross-check against the timer pass. The grade's revisions keep the grade's
schedule: SRAM lead 0.795 ns at the slow corner, read registers 1.26 to
1.45 ns after their SRAM.

Hand-off
--------

``make handoff-a0 handoff-compact handoff-g125`` (7.0 minutes, ``-j2``),
``make handoff-eco1 handoff-compact_eco1 handoff-g125_eco1`` (8.0 minutes,
``-j2``) and ``handoff-compact_a1``, ``handoff-a1`` and ``handoff-g125_a1``
one after the other as their layouts stood wrote and checked the views of all
nine, beside the sign-offs. Every view check passed (``check_handoff: 12 views pass`` for each folder
under the signed-off and the renamed names), every renamed GDS equals its
signed-off one on every layer, and each stand-alone SDC is within 1% of the
period of the flow's timing (0.068 ns at most against 0.094 ns on A0's
period, 0.067 ns against 0.080 ns on the grade's). Each revision's LEF has
its base's pins and obstructions (``compare_lef: PASS``, 336 pins, 499 pin
shapes, 6 obstruction shapes), and the grade's two revisions pass the grade's
own view check (336 pins, 0 differ from A0's; ``clk_core`` at 8 ns;
``minimum_period`` 7.403 ns at the slow corner). The three parts took 7.0,
8.0 and 19 minutes (from the first A1 layout to the last hand-off, partly
waiting for the other two layouts), so all nine take under 35 minutes beside
the sign-offs once the layouts stand.

After the release, ``runs/release-1.3.layouts`` holds the DEF and GDS
hashes of the four new revisions from this run's build, and ``make signoff``
checks them (``held-compact_eco1``, ``held-compact_a1``,
``held-g125_eco1``, ``held-g125_a1``).
