Release 1.0: make signoff from a clean checkout
===============================================

Run ``release-1`` was ``make -j3 signoff SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 61e3007, with ``build/``
an empty folder. It laid out A0 from synthesis to GDS at four threads,
applied the ECO1 and A1 stages, ran the whole sign-off of the three
configurations side by side, the project's own checks on each revision and
the layer comparison of ECO1 and A1 with A0. It took 38 minutes and ended::

  SIGNOFF PASS harq_combiner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_a1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNED OFF: a0 eco1 a1

The routed DEFs of A0, ECO1 and A1 are byte for byte those of runs
``route-8``, ``eco-eco1`` and ``eco-a1``, and the recorded figures in
``runs/signoff.csv`` equal those of ``signoff-5`` and ``signoff-eco1-1`` /
``signoff-a1-1``. Every figure in the README's targets table was compared
with this run.

Sign-off figures
----------------

=====================================  ==============  ==============  ==============
figure                                 A0              ECO1            A1
=====================================  ==============  ==============  ==============
setup slack, func, slow corner         +0.740 ns       +0.740 ns       +0.741 ns
hold slack, fast corner                +0.092 ns       +0.092 ns       +0.092 ns
static drop VDD, VSS                   0.17%, 0.14%    0.17%, 0.14%    0.17%, 0.14%
power on the workload run              35.8 mW         35.8 mW         35.9 mW
cells after synthesis                  24,369          24,359          24,349
cells added, removed, moved, resized   -               0, 0, 0, 0      0, 0, 0, 0
nets rerouted against A0               -               9               132
DRC, LVS                               clean           clean           clean
=====================================  ==============  ==============  ==============

The worst setup path of every revision is the SRAM read of bank 7 into
``read_data_q[25]``; the worst hold path is a scan input
(``spare_134_sdfrbpq_1/Q`` to ``u_bank_3.read_data_q[16]`` ``SCD``) at the
fast corner.

Own checks
----------

On each revision: ``check_floorplan``, ``check_spares``, ``check_scan``,
``check_route_layers`` and ``check_gds`` PASS; ``SCAN PASS`` (512 bits
through each of the eight chains); ``XCHECK: 61 checks, 0 errors`` on the
RTL and on the routed netlist; the clocks report (SRAM lead 0.417 ns slow,
0.182 ns fast). The layer comparison, ECO1 against A0::

  top cell harq_combiner: old (0,0;3129.6,1576.26), new (0,0;3129.6,1576.26)
  Metal2.drawing 10/0          XOR       17.212 um2 in     31 polygons
  Via1.drawing 19/0            XOR        0.108 um2 in      3 polygons
  Via2.drawing 29/0            XOR        0.902 um2 in     25 polygons
  Metal3.drawing 30/0          XOR       49.619 um2 in     21 polygons
  Via3.drawing 49/0            XOR        0.686 um2 in     19 polygons
  Metal4.drawing 50/0          XOR       71.771 um2 in     13 polygons
  Via4.drawing 66/0            XOR        0.289 um2 in      8 polygons
  Metal5.drawing 67/0          XOR       31.592 um2 in      4 polygons
  34 layers compared, 8 differ, in 41.5 s
  compare_layers: PASS, only Metal1 to Metal5 and Via1 to Via4 differ

A1 against A0::

  Metal2.drawing 10/0          XOR      171.356 um2 in    412 polygons
  Via1.drawing 19/0            XOR        3.233 um2 in     90 polygons
  Via2.drawing 29/0            XOR       12.698 um2 in    355 polygons
  Metal3.drawing 30/0          XOR      954.000 um2 in    249 polygons
  Via3.drawing 49/0            XOR        6.931 um2 in    192 polygons
  Metal4.drawing 50/0          XOR      477.295 um2 in    154 polygons
  Via4.drawing 66/0            XOR        4.368 um2 in    121 polygons
  Metal5.drawing 67/0          XOR      724.184 um2 in     60 polygons
  34 layers compared, 8 differ, in 49.3 s
  compare_layers: PASS, only Metal1 to Metal5 and Via1 to Via4 differ

After the sign-off, ``make handoff`` in the same clone built the views of all
three revisions (``check_handoff: 12 views pass`` each), and every stand-alone
SDC, read in a fresh timing session, came within 0.068 ns of the flow's worst
slack (0.094 ns allowed). ``make spare-map-a0``, ``-eco1`` and ``-a1``
rewrote the committed maps without a change.

Not covered
-----------

- The DRC density rules (the sign-off's default) and the inside of the kit's
  SRAM in DRC and LVS.
- The ``rtl`` check rests 22 to 26 input-stage compare points on random
  cycles in each revision.
- The spare area share stays open at 3.06% (``signoff/pending``).

.. note::

   The SRAM lead of the clocks report above was timed without the routed wires
   (review G5); with them, run ``clocks-1`` reads 0.548 ns slow and 0.260 ns
   fast on these layouts.
