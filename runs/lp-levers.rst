lp-levers: the levers of the low-power layout, one at a time
============================================================

Each trial is a copy of ``lp``'s flow folder from placement on (or from the
scan stitch, where a lever acts in the placement repair), laid out to GDS
with the settings of one lever put in by hook files of the trial's own
(``make POWER=lp FLOW_DIR=build/lp/NAME/flow FLOW_HOOKS=DIR route``), then
priced by the flow's estimate (``make power-estimate``, tree stage and
routed layout) and, where the trial decided a lever, by sign-off's
``power_mw`` (``signoff run --only power`` on a configuration file that
names the trial's DEF and GDS). The hook lines are given as written, so that
each trial can be made again. The base of the first trials (e1 to e5) is the
layout of run ``lp-2`` (estimate 33.523 mW routed, sign-off 33.909 mW).

==========  ==================================================  ===========  =========  ==========
trial       change                                              tree stage   routed     sign-off
==========  ==================================================  ===========  =========  ==========
e1          tree of ``buf_2``, ``buf_4``, ``buf_8``,            -            33.336     -
            ``inv_2``, ``inv_4``, ``inv_8``
e2          slew and load margins 10% in place of 20%           -            33.555     -
e3          repair gives spare slack to area and power          -            33.653     -
e4          leaf aim 0.19 ns                                    tree check   -          -
                                                                fails,
                                                                156.0 ps
e5          hold margin 0.05 ns in place of 0.1                 -            33.471     -
e6          as e1, with the trunks' default rules               33.198       33.307     33.702
            (``lp-tree``)
e7          as e1, hold repair with delay cells alone           -            33.326     -
e8          as ``lp-3``, each clock gate moved to the centre    tree check   -          -
            of its registers before the tree                    fails,
                                                                223.0 ps
gate        clock gates alone: A0's tree settings, SRAM taps    34.575       34.693     35.101
            as A0's, A0's hold repair (``lp-gate``)
==========  ==================================================  ===========  =========  ==========

Hook lines, in ``clock_tree.tcl`` of the trial's hook folder unless named
(every trial also has the flow's own ``place_detail.tcl``)::

  e1  lappend ::tree_options -max_slew $::tree_slow_slew_aim -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}
  e2  place_detail.tcl, tree_repair.tcl, route_global.tcl: set ::slew_margin 10; set ::cap_margin 10
  e3  place_detail.tcl, tree_repair.tcl, route_global.tcl: the placer's option that spends slack on area and power
  e4  lappend ::tree_options -max_slew 0.19
  e5  tree_repair.tcl, route_global.tcl: set ::hold_margin 0.05
  e6  set ::power_tree_options {}; set ::tree_options {}; and the line of e1
  e7  the line of e1; tree_repair.tcl, route_global.tcl: set ::hold_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  e8  the flow's own line; set ::clock_gates_to_sinks 1 (a step of a working copy of flow/clock_tree.tcl)
  gate set ::power_tree_options {}; set ::tree_options {}; set ::sram_clock_branch 0; set ::sram_lead_floor {}; set ::tree_typical_slew_aim {}
       tree_repair.tcl, route_global.tcl: set ::hold_dont_use {}

Two more trials from ``lp-1``'s placement took the aim alone to 0.20 ns
(typical slew 137.6 ps, over the bar) and capped the clusters at 60 um
(1,086 leaves, typical slew 187.1 ps); with taps limited to the two upper
levels both found no net for bank 4, and e1 none for bank 0.

The SRAM lead's floors were seen to fail once: a trial of ``lp-3`` with the
pin floor raised to 0.85 ns (hook line ``set ::sram_lead_floor {mean 0.5 pin
0.85}``) stopped the clock-tree stage and left no database::

  SRAM lead at the slow corner: mean 0.933 ns (floor 0.50), least 0.831 ns (floor 0.85)
  Error: clock_tree.tcl, 244 the SRAM clock pins lead the registers by too little

What each trial decided
-----------------------

- e1: the tree of two- to eight-fold cells took 0.19 mW off the routed
  estimate, all in the clock tree (-0.21 mW), so ``lp`` takes it.
- e2 and e3 cost power (+0.03 and +0.13 mW). A new placement moves the
  repair buffers by more than what a narrower margin or a downsizing
  removes, and the margins cover sign-off's 12% of extra wire capacitance,
  so ``lp`` keeps A0's margins and sizes.
- e5 gained 0.05 mW but takes half of A0's hold margin, which ``lp`` keeps.
- e6 against e1: the trunks' wide rule of A0 doubles the spacing and keeps
  the width, so it costs no capacitance; within 0.03 mW, ``lp`` keeps it.
- e7: delay cells alone placed 481 hold cells (3 buffers) against 602
  (230 buffers) for 0.01 mW less by the estimate and 0.028 mW less by
  sign-off (``lp-3`` against e6), so ``lp`` takes it.
- e8 broke the typical slew bar at a moved gate's clock pin, and ``lp``
  leaves the gates where placement puts them.

By sign-off, the clock gates alone take A0 from 35.840 to 35.101 mW
(0.739 mW), the tree from 35.101 to 33.702 mW (1.399 mW) and the hold
repair with delay cells to 33.674 mW (0.028 mW, run ``lp-3``). The flow's
estimate of the routed layout reads 0.39 to 0.41 mW under sign-off on each
of these layouts, as on A0 (0.445 mW, run ``power-estimate-1``).
