signoff-lp-1: whole sign-off of the low-power layout
====================================================

Commit 58b2403, on the layout of run ``lp-3``::

  make signoff-lp SIGNOFF_FLAGS=--record

The whole ``signoff run`` of ``signoff/harq_combiner_lp.toml`` took
43 minutes at ``-j 8`` (DRC alone 40 minutes) and ended::

  SIGNOFF PASS harq_combiner_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote the configuration's 15 figures to ``runs/signoff.csv``, the first
for ``lp``. Goals::

  bench_peak_msps   848.1 (at least 848)
  bench_frame_msps  836.2 (at least 520)
  die_area_um2      4.9331e+06 (at most 4.934e+06)
  power_mw          33.674 (at most 34)

==========================  ==============  ==============
figure                      A0              ``lp``
==========================  ==============  ==============
setup, slow, func           +0.740 ns       +1.268 ns
hold, worst (fast)          +0.092 ns       +0.100 ns
clock slew                  -               113.6 ps
clock latency (slow)        -               1.826 ns
port skew                   -               0.112 ns
power                       35.840 mW       33.674 mW
internal, switching         25.885, 9.943   24.079, 9.584
IR drop                     0.17%           0.16%
DRC, LVS, router            clean           clean
placed cells                -               33,003
wire                        -               2.18 m
==========================  ==============  ==============

The own checks of ``make signoff-lp`` then passed on ``build/lp/flow``:
floorplan with A0's bars, spares (166 clusters, every kind within 59.8 um,
3.06% of cell area), scan (4,749 scan flops, chains of 658 or 659 and 142),
route layers, nothing on TopMetal2, the scan shift through every chain, the
four-state reset check on the RTL and the routed netlist, the clocks report
and its cross-check with the timer, and the pin check against A0's routed
DEF::

  pin_table: PASS: 334 signal pins (layer and box), 8 macros (master, place and orientation) and the die equal to build/flow/final.def

with its three edited copies refused. The make run then stopped in
``prove-lp_a1``, because a ``make lp-eco`` started by hand in the same
working tree was writing the same proof folder at that moment; that
``make lp-eco`` passed both proofs and both layer comparisons (run
``lp-eco-1``), and the release run makes them again in one make.
