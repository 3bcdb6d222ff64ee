release-4: the whole release signed off again with the corrections
===================================================================

Run ``release-4`` was ``make -j3 signoff`` (``SIGNOFF_JOBS`` at its default
of 8, no ``--record``) in a fresh clone of commit a9b8bfa, which carries the
bench's reset placement (c5af4f3), the clocks report with the routed wires
and its cross-check (12addae) and the compact layout held by hash (a9b8bfa),
with ``build/`` an empty folder. It laid out A0 and the compact derivative
from synthesis to GDS at four threads, applied the ECO1 and A1 stages to A0,
held A0, ECO1 and A1 against the layouts of release 1.0 and the derivative
against that of release 1.1, ran the whole sign-off of the four
configurations, three at a time, the project's own checks on each (the
clocks report now with its cross-check against the timer), and the layer
comparison of ECO1 and A1 with A0. It had the machine to itself, took
84 minutes and ended::

  SIGNOFF PASS harq_combiner: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_a1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNED OFF: a0 eco1 a1 compact

The ``record`` check, which compares each configuration's figures with
``runs/signoff.csv``, passed all 17 items of each; no sign-off figure moved,
so the run did not write the record again.

Held layouts
------------

``held-a0``, ``held-eco1`` and ``held-a1`` against ``runs/release-1.layouts``
and ``held-compact`` against ``runs/release-1.1.layouts``, each::

  same  def  build/<flow>/final.def
  same  gds  build/<flow>/final.gds
  layout_hash: PASS, 2 files checked, 0 failures

In the clean checkout every stage ran; the tree settings' comment changed in
this release (``flow/settings.tcl``), and every layout came out equal to its
release.

Sign-off figures
----------------

=====================================  ==============  ==============  ==============  ==============
figure                                 A0              ECO1            A1              compact
=====================================  ==============  ==============  ==============  ==============
setup slack, func, slow corner         +0.740 ns       +0.740 ns       +0.741 ns       +0.906 ns
hold slack, fast corner                +0.092 ns       +0.092 ns       +0.092 ns       +0.082 ns
static drop (worst rail)               0.17%           0.17%           0.17%           0.15%
power on the workload run              35.8 mW         35.8 mW         35.9 mW         36.3 mW
die area                               4,933,063 um²   same            same            3,299,350 um²
DRC (deck time), LVS                   clean (2317 s)  clean (2239 s)  clean (2438 s)  clean (2390 s)
=====================================  ==============  ==============  ==============  ==============

Every figure equals that of run ``release-3``. The bench, coverage and
mutants at 9.433 ns gave the same figures as before (848.1 and 836.2 M
values/s, 100% lines and branches, mutants 29 of 30 and 19 of 20), since the
bench drives the same edges at that period (run ``bench-periods-1``).

Own checks
----------

On each configuration: ``check_floorplan``, ``check_spares`` (3.06% A0,
3.00% compact), ``check_scan``, ``check_route_layers`` and ``check_gds``
PASS; ``SCAN PASS``; ``XCHECK: 61 checks, 0 errors`` on the RTL and the
routed netlist. The layer comparisons of ECO1 and A1 with A0: ``34 layers
compared, 8 differ``, ``compare_layers: PASS, only Metal1 to Metal5 and Via1
to Via4 differ``. The clocks report and its cross-check, as in run
``clocks-1``:

=============  ======  ====================  ==========  ==========
configuration  corner  registers (report)    SRAM lead   largest
                       mean, skew            report /    difference
                                             timer       to timer
=============  ======  ====================  ==========  ==========
A0             slow    1.679, 0.231          0.548 /     +0.067
                                             0.527
A0             fast    0.776, 0.119          0.260 /     +0.091
                                             0.231
ECO1           slow    1.679, 0.231          0.548 /     -0.064
                                             0.540
ECO1           fast    0.776, 0.119          0.260 /     +0.125
                                             0.226
A1             slow    1.680, 0.231          0.549 /     -0.064
                                             0.540
A1             fast    0.776, 0.119          0.260 /     +0.125
                                             0.226
compact        slow    1.347, 0.205          0.592 /     +0.077
                                             0.568
compact        fast    0.630, 0.095          0.280 /     +0.102
                                             0.253
=============  ======  ====================  ==========  ==========

Not run in this record: ``make handoff`` (the views are those of release 1.1,
since no layout moved) and the fresh-clone CI, which is recorded with the
commit that closes this work in the README.
