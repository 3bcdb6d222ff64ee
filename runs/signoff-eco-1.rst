First full sign-off of ECO1 and A1
==================================

Runs ``signoff-eco1-1`` and ``signoff-a1-1`` were ``make signoff-run-eco1``
and ``make signoff-run-a1`` with ``--record``, side by side at four cores
each, on the layouts of runs ``eco-eco1`` and ``eco-a1`` (ECO stages of
commit 4aa6b07 on the A0 layout of ``route-8``). Each configuration reads its
patched RTL and bench, the resynthesized netlist of its patched RTL as
``files.synth``, and freezes everything of the routed A0 DEF but Metal1 to
Metal5 and Via1 to Via4. Each took about 50 minutes.

::

  SIGNOFF PASS harq_combiner_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_a1: 30 passed; not applicable: rebuilt, levels, faults, record

=====================================  =============  =============
figure                                 ECO1           A1
=====================================  =============  =============
setup slack, slow corner               +0.740 ns      +0.741 ns
hold slack, fast corner                +0.092 ns      +0.092 ns
static drop VDD, VSS                   0.17%, 0.14%   0.17%, 0.14%
power on the workload run              35.8 mW        35.9 mW
cells added, removed, moved, resized   0, 0, 0, 0     0, 0, 0, 0
nets rerouted against A0               9              132
mutants caught (all, control)          29/30, 19/20   29/30, 19/20
line and branch coverage               100%, 100%     100%, 100%
DRC, LVS                               clean          clean
=====================================  =============  =============

The frozen check passed all ten items in both (ports, placement, base
layers, clock tree, pins, outline and the layers above Via4), and the goals
on cell changes, throughput and die area passed. The ``rtl`` check rests 22
(ECO1) and 26 (A1) input-stage compare points on random cycles, as in A0.
The DRC density rules were not run.
