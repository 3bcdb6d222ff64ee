Release 1.1, first run: make signoff from a clean checkout
==========================================================

Run ``release-2`` was ``make -j3 signoff SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 5b874e6, with ``build/``
an empty folder. It laid out A0 and the compact derivative from synthesis to
GDS at four threads, applied the ECO1 and A1 stages to A0, held A0, ECO1 and
A1 against the layouts of release 1.0, ran the whole sign-off of the four
configurations, three at a time, the project's own checks on each and the
layer comparison of ECO1 and A1 with A0. It took 63 minutes and ended::

  SIGNOFF PASS harq_combiner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_a1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNED OFF: a0 eco1 a1 compact

The record wrote the derivative's rows to ``runs/signoff.csv``; the rows of
A0, ECO1 and A1 came out as committed.

Release 1.0 layouts
-------------------

Each of ``make held-a0``, ``held-eco1`` and ``held-a1`` in the run::

  same  def  build/flow/final.def
  same  gds  build/flow/final.gds
  layout_hash: PASS, 2 files checked, 0 failures

and the same for ``build/eco1/flow`` and ``build/a1/flow``: the three
rebuilt layouts are those of release 1.0. The derivative's DEF and GDS
(SHA-256 b85c8748c85191bc of the DEF, 87a5467e626da744 of the GDS without
dates) equal those of run ``compact-3`` in the working tree.

Sign-off figures
----------------

=====================================  ==============  ==============  ==============  ==============
figure                                 A0              ECO1            A1              compact
=====================================  ==============  ==============  ==============  ==============
setup slack, func, slow corner         +0.740 ns       +0.740 ns       +0.741 ns       +0.906 ns
hold slack, fast corner                +0.092 ns       +0.092 ns       +0.092 ns       +0.082 ns
static drop VDD, VSS                   0.17%, 0.14%    0.17%, 0.14%    0.17%, 0.14%    0.15%, 0.14%
power on the workload run              35.8 mW         35.8 mW         35.9 mW         36.3 mW
die area                               4,933,063 um²   same            same            3,299,350 um²
cells after synthesis                  24,369          24,359          24,349          24,369
nets rerouted against A0               -               9               132             -
DRC (deck time), LVS                   clean (1847 s)  clean (1788 s)  clean           clean (1680 s)
=====================================  ==============  ==============  ==============  ==============

Every figure of A0, ECO1 and A1 equals that of ``release-1``.

Own checks
----------

On each configuration: ``check_floorplan`` (with its outline's bars),
``check_spares``, ``check_scan``, ``check_route_layers`` and ``check_gds``
PASS; ``SCAN PASS`` (512 bits through each of the eight chains);
``XCHECK: 61 checks, 0 errors`` on the RTL and on the routed netlist. Spares
3.06% (A0) and 3.00% (compact), every kind within 59.8 um. Clocks report at
the slow corner:

=====================================  ==================  ==================
figure                                 A0                  compact
=====================================  ==================  ==================
clk_core registers: mean, skew         0.991, 0.195 ns     0.879, 0.187 ns
clk_ring registers: mean, skew         0.485, 0.025 ns     0.379, 0.021 ns
SRAM lead, slow / fast                 0.417 / 0.182 ns    0.451 / 0.197 ns
=====================================  ==================  ==================

The layer comparisons of ECO1 and A1 with A0 gave the figures of
``release-1`` (8 layers differ, Metal2 to Metal5 and Via1 to Via4 only)::

  compare_layers: PASS, only Metal1 to Metal5 and Via1 to Via4 differ

Hand-off
--------

After the sign-off, ``make handoff`` in the same clone built the views of
A0, ECO1 and A1 (``check_handoff: 12 views pass`` each, every stand-alone SDC
within 0.068 ns of the flow) and the derivative's views under the signed-off
name (12 views pass, within 0.044 ns). It then stopped at the derivative's
renamed SDC, the first time that rule ran::

  check_handoff_sdc: func  slow setup flow   1.018  stand-alone   0.891  difference -0.127 ns (off, limit 0.094)
  FAIL: func slow setup slack differs from the flow's by -0.127 ns

The rule timed the renamed SDC on the hand-off SPEF, whose capacitance is
scaled by corner, against the flow's timing on its nominal SPEF. Commit
d16a2b6 reads a renamed copy of the flow's SPEF instead (review row D9,
``handoff-compact.rst``). Since the hand-off did not build, this run does not
make release 1.1; run ``release-3`` repeats the whole ``make signoff`` and
``make handoff`` from a clean checkout of the fixed flow.

.. note::

   The clocks report figures above were timed without the routed wires (review
   G5); run ``clocks-1`` gives them with the wires: A0 ``clk_core`` registers
   1.679 ns mean (skew 0.231), lead 0.548 / 0.260 ns; the derivative 1.347 ns
   (skew 0.205), lead 0.592 / 0.280 ns.
