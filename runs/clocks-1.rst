clocks-1: the clocks report with the routed wires
=================================================

Commit 12addae, on the released layouts as run ``release-3`` built them from
57ec1dd (A0, ECO1 and A1 are those of release 1.0 by their hashes, the compact
derivative that of release 1.1; no layout was built for this run). Commands,
one per layout, each with ``CLOCK_DEF`` naming the routed DEF and ``FLOW_DIR``
a folder of its own holding copies of the flow's ``final.v`` and
``final_slow.spef``/``final_fast.spef``::

  make clocks-crosscheck CLOCK_DEF=<flow>/final.def FLOW_DIR=build/<folder>
  make clocks-crosscheck OUTLINE=compact CLOCK_DEF=<compact flow>/final.def FLOW_DIR=build/compact/<folder>

The fault
---------

Up to release 1.1, ``scripts/report_clocks.tcl`` read the routed DEF, ran
the extraction and took every arrival at once. The timer sees an extraction
only once it is written to a SPEF and read back, as ``flow/final_timing.tcl``
does, so the report timed every clock net with no wire at all. Its figures
were short by 0.69 ns at the slow corner on A0's registers, and the SRAM lead
by 0.13 ns.

The report now writes the extraction to a SPEF, reads it back, and then
checks the timer's annotation: a loaded clock net without parasitics fails
the report. Run with the extraction left unread (``CLOCK_SPEF_UNREAD=1``, the
released behaviour) on A0's DEF, it failed::

  parasitics: extracted, not read back
  no parasitics on clock net clk_ring
  ...
  loaded nets without parasitics: 32904, of them on a clock tree: 1017
  FAIL: 1017 loaded clock nets have no parasitics, so their arrivals would be timed without wires

With the SPEF read back, 3,249 data nets of the DEF stay without parasitics
and no clock net does. Those data nets touch instances whose names hold a
``/`` (the saturating adders of the combine units); the DEF gives them that
name, the timer takes the ``/`` for a level of hierarchy, and the SPEF's lines
for those pins do not read back. None sets a clock arrival. The flow's final
timing reads its own database and has every net.

Before and after
----------------

The clocks report on the same DEFs, before (as released, figures from runs
``route-8`` and ``compact-3``) and after. Arrivals in ns, midway between early
and late; the lead is the registers' mean less the SRAM pins' mean.

=======================================  ===============  ===============  ===============  ===============
figure                                   A0 before        A0 after         compact before   compact after
=======================================  ===============  ===============  ===============  ===============
clk_core registers, slow: mean, skew     0.991, 0.195     1.679, 0.231     0.879, 0.187     1.347, 0.205
clk_core SRAM pins, slow: mean, spread   0.574, 0.133     1.131, 0.190     0.428, -         0.755, 0.242
SRAM lead, slow                          0.417            0.548            0.451            0.592
clk_ring registers, slow: mean, skew     0.485, 0.025     0.715, 0.017     0.379, 0.021     0.583, 0.010
clk_core registers, fast: mean, skew     0.429, 0.080     0.776, 0.119     0.381, 0.080     0.630, 0.095
clk_core SRAM pins, fast: mean, spread   0.247, 0.058     0.516, 0.107     -                0.349, 0.137
SRAM lead, fast                          0.182            0.260            0.197            0.280
clk_ring registers, fast: mean, skew     0.210, 0.011     0.317, 0.011     -                0.258, 0.009
=======================================  ===============  ===============  ===============  ===============

ECO1 and A1 keep A0's clock trees. ECO1's report reads as A0's to the
picosecond; A1's reads 1 ps later in places (register mean 1.680 ns and lead
0.549 ns at the slow corner), where its rerouted nets run beside clock wires. The derivative's trunks,
261 um shorter, take 0.33 ns off the ``clk_core`` registers' mean arrival and
0.13 ns off the ring registers' at the slow corner (0.11 ns each, as
released), and its lead is 0.044 ns longer than A0's (0.034 ns as released).

Against the timer
-----------------

``make clocks-crosscheck`` runs the static timer alone
(``scripts/clock_arrivals_sta.tcl``) on the flow's routed netlist with the
SPEF that the flow's final timing wrote and read, takes every register and
SRAM clock pin's early and late arrival, and sets them beside the report's pin
by pin (``scripts/compare_arrivals.py``). Every pin stands in both, with the
same clock.

==================  ======  ============  ==========  ==============  ==============  ==============
layout              corner  pins          largest     mean            registers       SRAM lead
                                          difference  difference      report / timer  report / timer
==================  ======  ============  ==========  ==============  ==============  ==============
A0                  slow    4769          +0.067      +0.040          1.679 / 1.638   0.548 / 0.527
A0                  fast    4769          +0.091      +0.065          0.776 / 0.710   0.260 / 0.231
ECO1 and A1         slow    4769          -0.064      -0.030          -               0.548 / 0.540
ECO1 and A1         fast    4769          +0.125      +0.096          -               0.260 / 0.226
compact             slow    4765          +0.077      +0.042          1.347 / 1.304   0.592 / 0.568
compact             fast    4765          +0.102      +0.060          0.630 / 0.568   0.280 / 0.253
==================  ======  ============  ==========  ==============  ==============  ==============

Named pins on A0 at the slow corner, early / late in ns:

===============================================  ===============  ===============
pin                                              report           timer
===============================================  ===============  ===============
``u_bank_0.u_sram_bank.u_sram/B_CLK``            1.032 / 1.141    1.020 / 1.128
``u_bank_7.u_sram_bank.u_sram/B_CLK``            1.014 / 1.121    0.998 / 1.103
``u_bank_0.write_row_q[3]`` (behind a gate)      1.593 / 1.760    1.550 / 1.713
``u_steer_out.out_chan_q[1]`` (behind a gate)    1.604 / 1.772    1.552 / 1.715
``spare_0_sdfrbpq_1`` (ungated leaf)             1.538 / 1.699    1.500 / 1.657
``u_ring_node.answer_addr_q[0]`` (``clk_ring``)  0.682 / 0.754    0.665 / 0.736
===============================================  ===============  ===============

So the report and the timer agree within 0.07 ns (slow) and 0.10 ns (fast)
on every pin of A0 and the derivative, and on the SRAM lead within 0.03 ns;
the report reads later. They are not equal because the two extractions
differ: the report's, on the DEF, gives the same capacitance within 5% but
more resistance than the flow's on the same rules (377 against 160 ohm on the
``clk_core`` root net, 103 against 12 ohm on a short data net). The ECO
stages' SPEFs are scaled from one extraction (README, known weaknesses), and
differ from the report by up to 0.125 ns at the fast corner. The
cross-check allows 0.15 ns a pin: a report timed without wires is 0.35 to
0.7 ns early and fails, and so did the slow report set beside the fast
timer (+1.085 ns) and a timer file with 69 pins missing (six failures).

The sign-off's own figure ``clock_arrival_clk_core`` of run ``release-3``
reads 1.752 ns slow and 0.740 ns fast for A0 (1.397 and 0.605 ns for the
derivative). The report's mean late arrival at the ``clk_core`` registers is
1.763 and 0.814 ns (1.414 and 0.661 ns), the timer's 1.720 and 0.745 ns
(1.369 and 0.596 ns). At the slow corner the report is the nearer, at the
fast one the timer.

The SRAM lead against the clock-tree stage's aim
------------------------------------------------

The tree aims each bank's clock pins at 0.6 ns before the registers' mean
arrival on placement estimates (``flow/settings.tcl``): 0.1 ns over the
specification's 0.5 ns, which run ``route-1`` added because the clocks report
then showed the lead shrinking to 0.40 ns once routed. That reading was the
report without wires. Bank by bank at the slow corner, in ns:

==============================  =====  =====  =====  =====  =====  =====  =====  =====  =====
lead                            0      1      2      3      4      5      6      7      mean
==============================  =====  =====  =====  =====  =====  =====  =====  =====  =====
tree stage, placement estimate  0.551  0.449  0.537  0.527  0.528  0.420  0.534  0.598  0.518
routed, timer                   0.564  0.482  0.530  0.555  0.552  0.421  0.525  0.587  0.527
routed, report                  0.592  0.514  0.538  0.591  0.583  0.422  0.533  0.612  0.548
==============================  =====  =====  =====  =====  =====  =====  =====  =====  =====

The routed lead is within 0.04 ns of the stage's own estimate in every bank,
so extraction takes nothing off it. It falls short of the 0.6 ns aim because
the stage hangs each bank on one of the tree's existing strong nets, and the
nearest to the aim in arrival and wire misses by up to 0.18 ns (banks 1 and
5). The lead that the layouts have, 0.53 ns by the timer and 0.55 ns by the
report, is the specification's "about 0.5 ns". The layouts stay as released;
the comment on the aim in ``flow/settings.tcl`` now says why it is 0.6 ns.

Corrected documents
-------------------

The README (SRAM lead, the derivative's insertion), the specification's
clocking section (the measured lead), ``doc/integration.rst`` (insertion
delays for the chip's clock planning) and review row G5 take these figures.
The records of runs ``route-1``, ``route-5``, ``route-8``, ``compact-1``,
``release-1``, ``release-2`` and ``release-3`` keep what they said, with a
note that points here.
