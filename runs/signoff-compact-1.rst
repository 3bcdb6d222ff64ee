First whole sign-off of the compact derivative
==============================================

Run ``signoff-compact-1`` was ``signoff run signoff/harq_combiner_compact.toml
-j 8`` on the layout of run ``compact-3`` (commit 4b1061c, RTL of commit
1660bd0), without ``--record``. It took 28 minutes, most of them in the DRC
deck (1,692 s). Every check passed but the record, which has to be written
once::

  PASS  slack        39 of 39 items passed, 105 s
  PASS  ir           2 of 2 items passed, 367 s
  PASS  lvs          10 of 10 items passed, 464 s
  PASS  drc          3 of 3 items passed, 1692 s
  PASS  goals        3 of 3 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for harq_combiner_compact: run once with --record, and commit it
  SIGNOFF FAIL harq_combiner_compact (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record is written by the release run (``make signoff`` passes
``--record``), which signs the derivative off; see ``release-2.rst``.

Figures
-------

==========================================  ==================  ==================
figure                                      A0 (signoff-5)      compact
==========================================  ==================  ==================
die area                                    4,933,063 um²       3,299,350 um²
setup slack, func, slow corner              +0.740 ns           +0.906 ns
hold slack, fast corner                     +0.092 ns           +0.082 ns
clock skew (sign-off's figure)              -                   0.216 ns
static drop VDD, VSS                        0.17%, 0.14%        0.15%, 0.14%
power on the workload run                   35.8 mW             36.3 mW
wire length                                 2.23 m              2.20 m
cell area (placed, without fill)            567,158 um²         569,702 um²
DRC, LVS                                    clean               clean
==========================================  ==================  ==================

The static drop is fed over all 82 VDD and 83 VSS stripes of TopMetal1, the
block's supply pins: the worst is 1.79 mV on VDD and 1.67 mV on VSS. The die
area goal of at most 3,400,000 um² passes, and so do the throughput goals
(848.1 and 836.2 M values/s, from the unchanged bench).

signoff-compact-2: make signoff-compact
---------------------------------------

Run ``signoff-compact-2`` was ``make signoff-compact SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in the working tree at commit 57ec1dd, on the same
layout (DEF SHA-256 b85c8748c85191bc), while run ``release-3`` ran beside
it. It took 32 minutes (1,948 s): the sign-off with the DRC deck at 1,862 s,
then the own checks, all passing::

  SIGNOFF PASS harq_combiner_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  check_floorplan: PASS  check_spares: PASS  check_scan: PASS  check_route_layers: PASS  check_gds: PASS
  SCAN PASS  XCHECK: 61 checks, 0 errors (RTL and routed netlist)

The record wrote the same figures as ``release-2`` to ``runs/signoff.csv``.
