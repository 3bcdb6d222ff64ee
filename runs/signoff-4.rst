Fourth full sign-off: A0 signed off
===================================

Run ``signoff-4`` was the whole ``signoff run signoff/harq_combiner.toml
--record`` on the layout of run ``route-7`` (commit c40610a, RTL of commit
1660bd0), in both modes at the slow, typical and fast corners. It took 47
minutes, most of them in the DRC deck with its extra rules.

::

  PASS  slack        39 of 39 items passed
  PASS  electrical   19 of 19 items passed
  PASS  grid         7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          10 of 10 items passed, 614 s
  PASS  drc          3 of 3 items passed, 2687 s
          note: density was not checked
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_peak_msps=848.1 bench_frame_msps=836.2 synth_cells=24369 die_area_um2=4.9331e+06
           cell_area_um2=5.8684e+05 wire_length_um=2.2218e+06 power_mw=36.886 period_ns=9.433
           setup_slack_ns=0.7817 hold_slack_ns=0.097173
  SIGNOFF PASS harq_combiner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed: lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing,
antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions and goals. The static drop is
2.34 mV on VDD (0.20%) and 2.51 mV on VSS (0.21%), with the supplies fed over
every TopMetal1 pin shape, at 36.9 mW on the workload run.

What the sign-off does not cover
--------------------------------

- The DRC density rules were not run (the sign-off's default).
- The ``rtl`` check proves all but 25 of 16,578 compare points; those 25
  (registers of the weighting in ``u_input``) rest on 20,000 random cycles.
- Equivalence and the netlist comparison hold ``scan_en`` and ``scan_mode``
  at 0. Scan is covered by the project's scan shift simulation
  (``make scan-sim``, 512 bits through each of the eight chains).
- The kit's SRAM is a black box in DRC and LVS.
- The project's own open items stay in ``signoff/pending``: the spare area
  share (7.04% against about 2%) and the locked planned size.

While this run was in its DRC, ``make handoff`` rebuilt ``build/flow`` at
another thread count (the stamps count it). The DEF it wrote is identical,
line for line, to that of a build of the same commit at 8 threads, which is
the one the sign-off read.
