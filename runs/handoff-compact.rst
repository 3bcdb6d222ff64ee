Hand-off of the compact derivative
==================================

Run ``handoff-compact`` was ``make handoff-compact`` at commit 0662824 on the
layout of run ``compact-3``. The views are first made under the signed-off
cell name ``harq_combiner`` in ``build/handoff/compact/signed``, by the same
rules as A0's, then renamed to ``harq_combiner_compact`` in
``build/handoff/compact``.

Views under the signed-off name
-------------------------------

::

  DEF die 3129.600 x 1054.240 um, 336 ports
  LEF size 3129.6 x 1054.24 um
  LEF pins 336
  VDD pin on TopMetal1
  VSS pin on TopMetal1
  slow first clock-to-output 3.26797 ns
  typ first clock-to-output 1.95321 ns
  fast first clock-to-output 1.20986 ns
  check_handoff: 12 views pass

Static drop at the typical corner (own report, default activity): VDD 3.1 mV
(0.26%), VSS 3.3 mV (0.27%).

Renaming
--------

The GDS's top cell is renamed by the layout viewer (``scripts/rename_gds.py``);
each text view by ``scripts/rename_views.py``, which changes the cell name
only where the kind of view names the cell (netlist module; LEF macro,
FOREIGN and END; Liberty library and cell; SPEF design; SDC current_design
and heading) and refuses a view where the name is missing from one of those
places or still stands anywhere else outside comments.

The renamed GDS against the signed-off one, every layer, no difference
allowed::

  top cells harq_combiner (old) and harq_combiner_compact (new): old (0,0;3129.6,1054.24), new (0,0;3129.6,1054.24)
  34 layers compared, 0 differ, in 28.6 s
  compare_layers: PASS, the files match on every layer

The view check with the new name (``check_handoff: 12 views pass``, with the
LEF macro, Liberty cells, SPEF design, netlist modules and SDC designs read by
name) and the GDS name check::

  check_gds_name: PASS, build/handoff/compact/harq_combiner_compact.gds top ['harq_combiner_compact']

The renamed SDC of each mode, timed in a fresh session on the renamed netlist
and a renamed copy of the flow's SPEF against the flow's final timing (1% of
the period allowed)::

  func  slow setup flow   1.018  stand-alone   1.018  difference +0.000 ns
  func  slow hold  flow   0.276  stand-alone   0.276  difference -0.000 ns
  func  fast setup flow   4.187  stand-alone   4.231  difference +0.044 ns
  func  fast hold  flow   0.077  stand-alone   0.088  difference +0.011 ns
  shift slow setup flow   3.065  stand-alone   3.065  difference -0.000 ns
  shift slow hold  flow   0.276  stand-alone   0.276  difference -0.000 ns
  shift fast setup flow   6.816  stand-alone   6.805  difference -0.011 ns
  shift fast hold  flow   0.077  stand-alone   0.088  difference +0.011 ns

These figures are from commit d16a2b6. At commit 0662824 the rule timed the
renamed SDC on the hand-off SPEF instead, and in this working tree it never
ran: an earlier version of the recipe had copied the signed-off views' report
to the same file, which make then took as up to date, so the figures first
recorded here were those of the signed-off SDC. The clean checkout of run
``release-2`` ran the rule and it failed::

  check_handoff_sdc: func  slow setup flow   1.018  stand-alone   0.891  difference -0.127 ns (off, limit 0.094)
  FAIL: func slow setup slack differs from the flow's by -0.127 ns

The hand-off SPEF states the slow corner's capacitance as 1.12 times nominal
in its ``C_UNIT`` line, as the sign-off extraction does, while the flow's
final timing read its own SPEF at nominal. The check now reads a copy of the
flow's SPEF renamed to the derivative's cell, as the A0 check reads the
flow's SPEF, and the figures above are the rule's own.

Each check seen to fail
-----------------------

The view check with the new name on the views of ``signed/`` (not renamed)::

  FAIL: build/handoff/compact/signed/harq_combiner.lef has no macro harq_combiner_compact with a size
  FAIL: build/handoff/compact/signed/harq_combiner.v has no module harq_combiner_compact
  FAIL: build/handoff/compact/signed/harq_combiner_power.v has no module harq_combiner_compact
  FAIL: build/handoff/compact/signed/harq_combiner_func.sdc sets no current_design harq_combiner_compact
  FAIL: build/handoff/compact/signed/harq_combiner_shift.sdc sets no current_design harq_combiner_compact
  FAIL: build/handoff/compact/signed/harq_combiner_slow.lib has no cell harq_combiner_compact
  FAIL: build/handoff/compact/signed/harq_combiner_slow.spef is no SPEF of harq_combiner_compact
  (and the same for the typical and fast Liberty and SPEF)
  check_handoff: 11 failures

The GDS name check on the signed-off GDS::

  FAIL: the top cells are ['harq_combiner'], not harq_combiner_compact alone
  FAIL: a cell is still named harq_combiner
  check_gds_name: FAIL

The renaming of a view that no longer holds the old name (the renamed LEF)::

  FAIL: build/handoff/compact/harq_combiner_compact.lef: '^(MACRO\s+)harq_combiner(\s*)$' found 0 times, not 1
  (and the same for FOREIGN and END)

The layer comparison with no difference allowed, on the released ECO1 GDS
against A0's::

  FAIL: Metal2.0 10/0 differs by 17.212 um2 and 0 labels
  ...
  FAIL: Metal5.0 67/0 differs by 31.592 um2 and 0 labels
  compare_layers: FAIL, 8 failure(s)

The A0, ECO1 and A1 hand-offs were built again with the stricter view check
(module and SDC design names), each ``check_handoff: 12 views pass``.
