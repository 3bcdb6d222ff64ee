Routed timing on extracted wires
================================

Runs ``route-2t`` and ``route-3`` deal with the shift-mode hold misses that
run ``route-2`` reported on ``scan_in[4]``, ``scan_in[6]`` and ``scan_in[3]``.

Cause
-----

The misses were not in the layout. The routed timing script extracted the
wires but never handed them to the timer, so every net was timed with no wire
at all. The report of ``route-2`` shows it on a net of 1,440 um::

  Net scan_in[4]
   Wire capacitance: 0.00
  Load pins
   u_bank_7.combine_value_q[10]$_DFF_PP0_/SCD (1529, 678)

The clock trees were timed without wires too, which is why the ``route-1``
record found extraction 1.6 times faster than the placement estimates. The
script now writes the extraction to ``final_CORNER.spef`` and reads it back,
and stops when a net with a load is left without parasitics. That check was
seen to fail on the old script (32,582 loaded nets without parasitics) and to
pass on the new one.

Run ``route-2t`` timed the unchanged ``route-2`` database this way. Every
hold check passed, and OpenROAD's own extraction of the same DEF gave hold
slacks within 0.03 ns of these (shift, fast: +0.014 ns). The scan inputs were still the
thinnest paths in shift mode, since each port fed its chain's first flop
straight, and that flop, behind a clock gate, is clocked up to 0.09 ns after
the mean arrival from which the port budget counts. The full sign-off of
``route-2`` read +0.008 ns there.

Fix
---

Run ``route-3`` (commit 1835f0e) puts a ``sg13g2_dlygate4sd3_1`` between each
``scan_in`` and the first flop of its chain at scan stitching. The scan-in
paths then hold with 0.24 to 0.33 ns at the fast corner and 0.67 to 0.83 ns
at the slow one. The scan check and the scan shift simulation (512 checks)
pass. No ECO stage on the routed database was needed, because no hold check
fails on the extracted wires.

========  ======  ================  ================  ================  ================
mode      corner  ``route-2``       ``route-2t``      ``route-3``       commit 0c0eec8
========  ======  ================  ================  ================  ================
func      slow    +1.234 / +0.043   +0.994 / +0.290   +1.097 / +0.223   +0.924 / +0.293
func      fast    +5.079 / +0.034   +4.529 / +0.088   +4.485 / +0.049   +4.315 / +0.091
shift     slow    +5.093 / -0.009   +2.584 / +0.126   +3.184 / +0.223   +2.409 / +0.293
shift     fast    +7.586 / -0.038   +6.638 / +0.022   +6.877 / +0.049   +6.584 / +0.090
========  ======  ================  ================  ================  ================

Each cell gives setup and hold WNS in ns. TNS is 0 in every cell but the two
misses of ``route-2`` (-0.009 and -0.058 ns). The worst hold after ``route-3``
is on the LLR inputs (``llr_data[6]``, +0.049 ns at the fast corner), in both
modes.

Not checked
-----------

The flow extracts with one set of rules at both corners, while the sign-off
uses the maximum RC at the slow corner and the minimum at the fast one. Its
setup slack on ``route-2`` was 0.4 ns below the flow's extracted figure, so
the flow's slow-corner setup is optimistic by about that much. No sign-off
was run on the new layouts.
