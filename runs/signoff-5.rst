Fifth full sign-off: A0 with the new spares
===========================================

Run ``signoff-5`` was ``make signoff-run-a0 SIGNOFF_FLAGS=--record`` (the
whole ``signoff run signoff/harq_combiner.toml`` at six cores) on the layout
of run ``route-8`` (commit 24764ad, RTL of commit 1660bd0), under the locked
limits that hold the outline as a goal (die area at most 4,934,000 um²) and
a ceiling of 48,800 cells. It took 47 minutes, 42 of them in the DRC deck.

::

  PASS  slack        39 of 39 items passed, 228 s
  PASS  ir           2 of 2 items passed, 444 s
  PASS  lvs          10 of 10 items passed, 611 s
  PASS  mutants      2 of 2 items passed, 729 s
  PASS  drc          3 of 3 items passed, 2541 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_peak_msps=848.1 bench_frame_msps=836.2 synth_cells=24369 die_area_um2=4.9331e+06
           cell_area_um2=5.6716e+05 wire_length_um=2.2303e+06 power_mw=35.84 period_ns=9.433
           setup_slack_ns=0.74046 hold_slack_ns=0.092067
  SIGNOFF PASS harq_combiner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is the SRAM read of bank 7 into ``read_data_q[25]``
(+0.740 ns at the slow corner). The static drop is 1.99 mV on VDD (0.17%)
and 1.66 mV on VSS (0.14%) at 35.8 mW on the workload run. Mutants caught:
29 of 30 and 19 of 20, with the two survivors that the README explains.
Line and branch coverage are 100%.

Against ``signoff-4`` (route-7), setup fell from +0.782 to +0.740 ns and
hold from +0.097 to +0.092 ns, with 20,000 um² less cell area.

What the sign-off does not cover
--------------------------------

- The DRC density rules were not run (the sign-off's default).
- The ``rtl`` check proves all but 22 of 16,578 compare points; those rest on
  20,000 random cycles (registers of the weighting in ``u_input``).
- Equivalence and the netlist comparison hold ``scan_en`` and ``scan_mode``
  at 0. The scan shift simulation covers the chains.
- The kit's SRAM is a black box in DRC and LVS.
