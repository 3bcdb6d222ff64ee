First full sign-off
===================

Run ``signoff-1`` was the whole ``signoff run signoff/harq_combiner.toml``,
every check, on the routed layout of run ``route-2`` (RTL of commit 1660bd0,
flow of commit 13852e7), in both modes. It took 42 minutes, most of it the
DRC deck's extra rules.

Result
------

::

  PASS  drc          3 of 3 items passed, 2512 s
  PASS  lvs          10 of 10 items passed, 654 s
  PASS  slack        39 of 39 items passed, 168 s
  FAIL  electrical   18 of 19 items passed, 154 s
          fail port_buffers: 179 ports meet logic with no buffer or pad between: out_pos[67], out_pos[68], out_pos[71], out_value[0], out_value[10] and 174 more
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for harq_combiner: run once with --record, and commit it
  figures: synth_cells=24369 die_area_um2=4.9331e+06 cell_area_um2=5.8197e+05 wire_length_um=2.0294e+06
           power_mw=36.161 period_ns=9.433 setup_slack_ns=0.59002 hold_slack_ns=0.00755
  SIGNOFF FAIL harq_combiner (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

Every other check passed: lock, design, bench, coverage, mutants (28 of 30
and 18 of 20), gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, antenna, power, ir (0.04% on each rail), corners,
parasitics, clocks, sdc, constrained, exceptions and goals. The DRC ran
without the density rules.

Diagnosis and fix
-----------------

The flow put no buffer at the ports: the output register drove
``out_value`` and ``out_pos`` straight, and the LLR inputs went straight into
the input register. The flow now runs ``buffer_ports`` on inputs and outputs
before global placement, and drives each ``scan_out`` from a buffer behind its
``scan_mode`` gate (commit 298e781). On a rebuilt layout the two checks give::

  PASS  slack        39 of 39 items passed, 57 s
  PASS  electrical   19 of 19 items passed, 57 s

The setup slack that the sign-off reads at the slow corner (+0.59 ns, on the
path from the lane-0 position into the steer stage's select) is about 0.6 ns
less than the flow's own extracted figure (+1.23 ns), because the sign-off
times the slow corner with the maximum RC. The fast-corner hold slack of
7.5 ps is thin.

The record row is written by the next whole run with ``--record``.
