signoff-m512-1: whole sign-off of the derivative with 512-word SRAMs
====================================================================

``signoff run signoff/harq_combiner_m512.toml -j 6`` on the layout of run ``m512-1`` (commit
f1c0bb0, ``make MEMORY=m512 THREADS=8 route``), 53 minutes, most of them in DRC (3,170 s). The
layout was built again at eight threads afterwards and its DEF came out byte for
byte the same (sha256 e2e5807b...), and the project's own checks ran on it.

Verdict
-------

::

  FAIL  goals        3 of 4 items passed
          fail power_without_macros_mw: 28.661 (at most 28)
  figures: bench_peak_msps=848.1 bench_frame_msps=836.2 synth_cells=25108 die_area_um2=5.4878e+06
           power_mw=32.068 setup_slack_ns=0.15576 hold_slack_ns=0.07554
  SIGNOFF FAIL harq_combiner_m512 (not signed off): 28 passed; failed: goals, record;
           not applicable: frozen, rebuilt, levels, faults

Every other check passes: bench, coverage (100% of lines and branches), mutants (29 of 30, 20
of 20 in control logic; the survivor is A0's ``harq_sync.sv:16``), gate simulation, equivalence,
the RTL check, crossings, placement, macros, grid, routing, antennas, power, IR (0.18% on VDD,
0.17% on VSS), DRC, LVS, corners, parasitics, slack, clocks (clock-pin slew 107.0 ps at typical,
latency 2.36 ns, skew 0.33 ns), electrical, SDC, constraints and exceptions. The record check
failed because ``runs/signoff.csv`` had no row of the derivative; the power goal is the one target
missed, and stands in ``signoff/pending`` (run ``m512-power``).

Own checks and counts
---------------------

``make own-checks-m512``: floorplan (outline m512, aspect 2.00, utilization 55.3% placed), spares
(every kind within 59.9 um, 3.76% of the routed cell area, goal 2.0% missed), scan (seven chains
of 664 to 666 flops and one of 154), route layers, nothing on TopMetal2, scan shift through every
chain, the four-state reset check on the RTL and the routed netlist, and the clocks report with
its cross-check (SRAM lead 1.511 ns at slow and 0.650 ns at fast; report and timer within
0.03 ns). The clocks report first failed on the derivative, since it looked for one SRAM a bank
named ``u_sram``; it now reports each half.

``make sram-power CONFIG=m512``: the count's workload equals sign-off's (228.4 us, 21,547 beats);
each half's port is active on 12.0% to 16.2% of the cycles, against sign-off's weights of 0.014 to
0.026. The sixteen SRAMs draw 19.204 mW counted (goal at most 19.5 mW) against sign-off's
3.407 mW, and the derivative 47.865 mW with them, against ``lp``'s 51.825 mW.
