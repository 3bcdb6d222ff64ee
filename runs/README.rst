Runs
====

Each row is one run of the flow or of the sign-off that decided something,
failed ones included. Slack is in ns at the slow corner (1.08 V, 125 C) in
functional mode unless the row says otherwise, and hold is the worst hold
slack of the same run. Overflow counts global-route tracks over the adjusted
capacity. Area is the placed cell and SRAM area over the core, as the
floorplan check counts it. A record of each run is beside this file.

Releases
--------

==========  ==========================  ==================================  ==================
release     release commit              laid out and signed off from        run
==========  ==========================  ==================================  ==================
1.0         f2eff91                     61e3007                             ``release-1``
1.1         312fb34                     57ec1dd                             ``release-3``
1.2         2a8618f                     8ca36c1                             ``release-5``
1.3         1ab0cc4                     ae14a6c                             ``release-6``
1.4         176ed25                     5aa7a6b                             ``release-7``
1.5         ee9a944                     8b1fa1a                             ``release-10``
==========  ==========================  ==================================  ==================

Each release commit carries the README and the records of its run, and is
tagged ``v1.0`` to ``v1.5`` where tags are kept. Release 1.5 signs off the
ten configurations of release 1.4 again and adds the derivative m512, which
is not signed off (its power goal without the SRAMs is open). ``release-1.layouts`` holds
the content hashes of the A0, ECO1 and A1 layouts of release 1.0 (generated
by ``scripts/layout_hash.py`` from the layouts of run ``release-1``), and
``release-1.1.layouts`` those of the compact derivative of release 1.1
(from run ``compact-hash-1``, a clean checkout of 312fb34), and
``release-1.2.layouts`` those of the speed grade of release 1.2 (from run
``release-5``), and ``release-1.3.layouts`` those of the four revisions of
the derivatives of release 1.3 (from run ``release-6``), and
``release-1.4.layouts`` that of the low-power layout of release 1.4 (from
run ``release-7``), and ``release-1.5.layouts`` that of the derivative m512
of release 1.5 (from run ``release-10``, signed off or not), which ``make
signoff`` requires of every rebuild.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - synth-32
     - 55953d3
     - synthesis
     - -2.01 (ideal)
     - -
     - -
     - -
     - -
     - 23,796 cells
     - ``size.rst``
   * - synth-48
     - 55953d3, NCHAN 48
     - synthesis
     - -2.01 (ideal)
     - -
     - -
     - -
     - -
     - 24,356 cells
     - ``size.rst``
   * - place-1
     - b4c9acf
     - detailed placement
     - +0.65
     - 0
     - -0.53 (no tree)
     - -
     - -
     - 55.2%
     - ``place-1.rst``
   * - place-2
     - 1660bd0
     - detailed placement
     - +0.69
     - 0
     - -
     - -
     - -
     - 55%
     - ``place-1.rst``
   * - route-1
     - 1660bd0
     - fill, extracted timing
     - +1.237
     - 0
     - -0.243
     - 2 to 10 edges
     - 0
     - 56%
     - ``route-1.rst``
   * - route-2
     - 1660bd0, flow 13852e7
     - GDS
     - +1.234
     - 0
     - +0.043 (shift -0.038)
     - 38 tracks
     - 0
     - 56%
     - ``route-1.rst``
   * - signoff-1
     - 1660bd0, flow 13852e7
     - full sign-off
     - +0.590
     - 0
     - +0.008 (fast)
     - 38 tracks
     - 0
     - 56%
     - ``signoff-1.rst``
   * - route-2t
     - 1660bd0, flow 61f9fa5
     - extracted timing of route-2
     - +0.994
     - 0
     - +0.290 (shift, fast +0.022)
     - 38 tracks
     - 0
     - 56%
     - ``route-3.rst``
   * - route-3
     - 1835f0e
     - GDS
     - +1.097
     - 0
     - +0.223 (fast +0.049)
     - 39 tracks
     - 0
     - 56%
     - ``route-3.rst``
   * - grid-1
     - 1835f0e, grid trial
     - GDS
     - +1.017
     - 0
     - +0.228 (fast +0.052)
     - 164 tracks
     - 0
     - 56%
     - ``grid-1.rst``
   * - route-4
     - 0c0eec8
     - GDS
     - +0.924
     - 0
     - +0.293 (fast +0.090)
     - 0
     - 0
     - 56%
     - ``route-4.rst``
   * - ci-1
     - 0c0eec8
     - CI flow, early sign-off
     - +0.59 (ideal)
     - 0
     - -
     - -
     - -
     - 55%
     - ``ci-1.rst``
   * - route-5
     - 893fb44 (RTL 1660bd0)
     - GDS
     - +0.924
     - 0
     - +0.293 (fast +0.090)
     - 0
     - 0
     - 55.3%
     - ``route-5.rst``
   * - signoff-2
     - 893fb44
     - full sign-off, stopped in DRC
     - -
     - -
     - -
     - 0
     - -
     - 55.3%
     - ``signoff-2.rst``
   * - route-6
     - e6c7bd3
     - GDS
     - +0.873
     - 0
     - +0.294 (fast +0.098)
     - 0
     - 0
     - 55.3%
     - ``signoff-2.rst``
   * - signoff-3
     - e6c7bd3
     - full sign-off, stopped in DRC
     - +0.797
     - 0
     - +0.098
     - 0
     - -
     - 55.3%
     - ``signoff-3.rst``
   * - route-7
     - c40610a
     - GDS
     - +0.843
     - 0
     - +0.285 (fast +0.094)
     - 0
     - 0
     - 55.3%
     - ``signoff-3.rst``
   * - signoff-4
     - c40610a
     - full sign-off, SIGNOFF PASS
     - +0.782
     - 0
     - +0.097
     - 0
     - 0
     - 55.3%
     - ``signoff-4.rst``
   * - spares-1
     - f042c8b
     - detailed placement
     - +0.58 (ideal)
     - 0
     - -
     - -
     - -
     - 55.0%
     - ``spares-1.rst``
   * - spares-2
     - 69c27af
     - global routing
     - +0.97
     - 0
     - +0.10
     - 0
     - -
     - 54.9%
     - ``spares-2.rst``
   * - spares-3
     - 27903d0
     - global routing
     - +1.02
     - 0
     - +0.10
     - 0
     - -
     - 54.8%
     - ``spares-3.rst``
   * - route-8
     - 24764ad
     - GDS
     - +0.795
     - 0
     - +0.219 (fast +0.069)
     - 0
     - 0
     - 55.5%
     - ``route-8.rst``
   * - signoff-5
     - 24764ad
     - whole sign-off, PASS
     - +0.740
     - 0
     - +0.092
     - -
     - 0
     - 55.5%
     - ``signoff-5.rst``
   * - eco-eco1
     - 4aa6b07, A0 DEF ecdfcfa3
     - ECO1 GDS, sign-off groups
     - +0.737
     - 0
     - +0.227 (fast +0.064)
     - -
     - 0
     - as A0
     - ``eco-eco1.rst``
   * - eco-a1
     - 4aa6b07, A0 DEF ecdfcfa3
     - A1 GDS, sign-off groups
     - +0.737
     - 0
     - +0.227 (fast +0.064)
     - -
     - 0
     - as A0
     - ``eco-a1.rst``
   * - signoff-eco1-1
     - 4aa6b07 on route-8
     - whole sign-off of ECO1, PASS
     - +0.740
     - 0
     - +0.092
     - -
     - 0
     - as A0
     - ``signoff-eco-1.rst``
   * - signoff-a1-1
     - 4aa6b07 on route-8
     - whole sign-off of A1, PASS
     - +0.741
     - 0
     - +0.092
     - -
     - 0
     - as A0
     - ``signoff-eco-1.rst``
   * - release-1
     - 61e3007, clean checkout
     - make signoff of A0, ECO1 and A1, PASS
     - +0.740
     - 0
     - +0.092
     - -
     - 0
     - 55.5%
     - ``release-1.rst``
   * - compact-1
     - 4b1061c without its two outline changes
     - GDS, compact outline
     - +1.279
     - 0
     - +0.291 (fast +0.096)
     - 1 track
     - 0
     - 83%
     - ``compact-1.rst``
   * - compact-2
     - 4b1061c without the antenna buffer
     - antennas, stopped (``scan_in[4]``)
     - +0.90 (global route)
     - 0
     - +0.10
     - 0
     - 0
     - 83%
     - ``compact-1.rst``
   * - compact-3
     - 4b1061c
     - GDS, compact outline
     - +1.018
     - 0
     - +0.276 (fast +0.077)
     - 0
     - 0
     - 83.6%
     - ``compact-1.rst``
   * - eco-compact-1
     - 4b1061c on compact-3
     - ECO1 stopped at the fanout limit
     - -
     - -
     - -
     - -
     - -
     - as compact-3
     - ``eco-compact.rst``
   * - eco-compact-2
     - 7406444 on compact-3
     - ECO1 and A1 GDS, proofs, layer comparison
     - +0.892
     - 0
     - +0.273 (fast +0.075)
     - -
     - 0
     - as compact-3
     - ``eco-compact.rst``
   * - handoff-compact
     - 0662824 on compact-3
     - views renamed, checked
     - +1.018
     - 0
     - +0.276 (fast +0.077)
     - -
     - -
     - 83.6%
     - ``handoff-compact.rst``
   * - signoff-compact-1
     - 4b1061c on compact-3
     - whole sign-off of compact, record missing
     - +0.906
     - 0
     - +0.082
     - 0
     - 0
     - 83.6%
     - ``signoff-compact-1.rst``
   * - release-2
     - 5b874e6, clean checkout
     - make signoff of all four, PASS; hand-off stopped
     - +0.740 (compact +0.906)
     - 0
     - +0.092 (compact +0.082)
     - 0
     - 0
     - 55.5%, 83.6%
     - ``release-2.rst``
   * - signoff-compact-2
     - 57ec1dd on compact-3
     - make signoff-compact, PASS
     - +0.906
     - 0
     - +0.082
     - 0
     - 0
     - 83.6%
     - ``signoff-compact-1.rst``
   * - release-3
     - 57ec1dd, clean checkout
     - make signoff of all four, PASS; make handoff
     - +0.740 (compact +0.906)
     - 0
     - +0.092 (compact +0.082)
     - 0
     - 0
     - 55.5%, 83.6%
     - ``release-3.rst``
   * - compact-hash-1
     - 312fb34, clean checkout
     - make layout-compact; hashes held
     - +1.018 (flow)
     - 0
     - +0.077 (flow, fast)
     - -
     - -
     - 83.6%
     - ``compact-hash-1.rst``
   * - bench-periods-1
     - 66a871a and c5af4f3
     - bench at 6.0 to 12.0 ns; released bench hangs at 8.0 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - ``bench-periods-1.rst``
   * - clocks-1
     - 12addae on release-3's layouts
     - clocks report with the wires, against the timer
     - -
     - -
     - -
     - -
     - -
     - -
     - ``clocks-1.rst``
   * - release-4
     - a9b8bfa, clean checkout
     - make signoff of all four, PASS, layouts held
     - +0.740 (compact +0.906)
     - 0
     - +0.092 (compact +0.082)
     - 0
     - 0
     - 55.5%, 83.6%
     - ``release-4.rst``
   * - budget-1
     - ad6d2fb and 1cbb583 on release-4's A0 and the grade
     - path classes at 9.433 and 8.0 ns
     - A0 at 8.0: -0.637 (read), -0.179 (other)
     - -
     - +0.090 (A0, fast)
     - -
     - -
     - -
     - ``budget-1.rst``
   * - g125-1
     - ad6d2fb without the corner scale and setup margin
     - grade to GDS; full sign-off stopped in DRC, slack FAIL
     - +0.378 (flow), -0.041 (sign-off)
     - -0.041 (sign-off)
     - +0.083 (flow, fast)
     - 0
     - 0 (router)
     - 56%
     - ``g125-1.rst``
   * - g125-2
     - ad6d2fb
     - grade to GDS; whole sign-off PASS, recorded; own checks
     - +0.614
     - 0
     - +0.063 (shift, fast)
     - 0
     - 0
     - 55.7%
     - ``g125-2.rst``
   * - release-5
     - 8ca36c1, clean checkout
     - make signoff of all five, PASS, layouts held; make handoff
     - +0.740 (compact +0.906, g125 +0.614)
     - 0
     - +0.092 (compact +0.082, g125 +0.063)
     - 0
     - 0
     - 55.5%, 83.6%, 55.7%
     - ``release-5.rst``
   * - g125-eco-1
     - 80682b6 on release-5's grade
     - ECO1 and A1 on the grade, proofs, layer comparisons
     - +0.597 (flow); new paths +0.934 and more
     - 0
     - +0.028 (shift, fast)
     - -
     - 0 (router)
     - 55.7%
     - ``g125-eco-1.rst``
   * - g125-eco-probe
     - 80682b6, scratch copy of the stage scripts
     - grade A1 with one spare turned down
     - bank 1 clamp +0.934 to +1.02
     - -
     - -
     - -
     - 0 (router)
     - -
     - ``g125-eco-1.rst``
   * - signoff-rev-1
     - 80682b6 layouts of eco-compact-2 and g125-eco-1
     - whole sign-off of compact A1 and grade A1; record not yet written
     - +0.906 (compact A1), +0.614 (g125 A1)
     - 0
     - +0.082, +0.063
     - 0
     - 0
     - 83.6%, 55.7%
     - ``signoff-rev-1.rst``
   * - release-6
     - ae14a6c, clean checkout
     - make signoff of all nine with --record, PASS, layouts held; make handoff
     - +0.740 (compact and revisions +0.906, g125 and revisions +0.614)
     - 0
     - +0.092 (compact +0.082, g125 +0.063)
     - 0
     - 0
     - 55.5%, 83.6%, 55.7%
     - ``release-6.rst``
   * - power-estimate-1
     - 10be458 working tree, A0's layouts
     - the flow's power estimate against sign-off on A0
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power-estimate-1.rst``
   * - lp-1
     - a578137
     - lp to GDS; sign-off power only
     - +0.957 (flow)
     - 0
     - +0.092 (fast)
     - - (not read)
     - 0 (router)
     - 55%
     - ``lp-1.rst``
   * - lp-2
     - a578137 with the SRAM branch of 58b2403
     - lp to GDS; sign-off power only
     - +1.211 (flow)
     - 0
     - +0.097 (fast)
     - - (not read)
     - 0 (router)
     - 55%
     - ``lp-1.rst``
   * - lp-gate
     - 58b2403, hooks of the record
     - clock gates alone; sign-off power only
     - +1.037 (flow)
     - 0
     - +0.086 (fast)
     - 2
     - 0 (router)
     - 55%
     - ``lp-levers.rst``
   * - lp-tree
     - working tree of 58b2403, hooks of the record
     - gates and tree; sign-off power only
     - +1.135 (flow)
     - 0
     - +0.095 (fast)
     - 1
     - 0 (router)
     - 55%
     - ``lp-levers.rst``
   * - lp-levers
     - working trees of a578137 to 58b2403, hooks of the record
     - trials e1 to e8 to GDS or to the tree check
     - -
     - -
     - -
     - -
     - -
     - 55%
     - ``lp-levers.rst``
   * - lp-3
     - 58b2403 (final timing e4a7854)
     - lp to GDS, power estimate at tree stage and routed
     - +1.241 (flow)
     - 0
     - +0.105 (fast)
     - 0
     - 0 (router)
     - 55%
     - ``lp-3.rst``
   * - lp-eco-1
     - e4a7854 on lp-3
     - ECO1 and A1 on lp, proofs, layer comparisons
     - +1.237 (A1, flow); new paths +2.062 and more
     - 0
     - +0.101 (fast)
     - -
     - 0 (router)
     - 55%
     - ``lp-eco-1.rst``
   * - signoff-lp-1
     - 58b2403 on lp-3
     - whole sign-off of lp with --record, PASS; own checks
     - +1.268
     - 0
     - +0.100
     - 0
     - 0
     - 55%
     - ``signoff-lp-1.rst``
   * - release-7
     - 5aa7a6b, clean checkout
     - make signoff of all ten with --record, PASS, nine layouts held; make handoff
     - +0.740 (compact and revisions +0.906, g125 and revisions +0.614, lp +1.268)
     - 0
     - +0.092 (compact +0.082, g125 +0.063, lp +0.100)
     - 0
     - 0
     - 55.5%, 83.6%, 55.7%, 55%
     - ``release-7.rst``
   * - sram-power-1
     - 08572b0 working tree, release-7's layouts and sign-off runs
     - SRAM power counted from the workload on all ten; IR drop at that power on A0, lp, compact and g125
     - -
     - -
     - -
     - -
     - -
     - -
     - ``sram-power-1.rst``
   * - m512-1
     - f1c0bb0
     - m512 floorplan trials to the kept layout (80 um gaps, a bounded tree), routed
     - +0.784 (flow); +0.79 at GR
     - 0
     - +0.084 (fast)
     - 3
     - 0 (router)
     - 55.3%
     - ``m512-1.rst``
   * - m512-power
     - f1c0bb0 working tree, a settings file a run
     - fourteen layouts against the power goal without the SRAMs; the best placement draw 28.272 mW, none at 28.0
     - -
     - -
     - -
     - -
     - -
     - -
     - ``m512-power.rst``
   * - m512-power-2
     - 9d7d9dc, a checkout of its own with one change a run
     - five layouts with levers on the placed cells and on power pricing (sizing recovery, slack spending, power test, area per power, wider tree clusters); best 28.605 mW, none at 28.0
     - -
     - -
     - -
     - -
     - -
     - -
     - ``m512-power-2.rst``
   * - signoff-m512-1
     - f1c0bb0
     - whole sign-off of m512: every check but the power goal (28.661 mW against 28.0); SRAMs counted 19.204 mW
     - +0.156
     - 0
     - +0.076
     - -
     - 0
     - 55.3%
     - ``signoff-m512-1.rst``
   * - signoff-m512-2
     - f1c0bb0 layout, 2f4f9e8 pending list
     - m512 sign-off recorded: SIGNOFF OPEN, the power goal alone open; figures written to signoff.csv
     - +0.156
     - 0
     - +0.076
     - -
     - 0
     - 55.3%
     - ``signoff-m512-2.rst``
   * - release-8
     - 0ca4d7a, clean checkout
     - make -j3 signoff of eleven: the five bases held and signed off (m512 OPEN), stopped at pins-m512, fixed in fc14afa
     - as before
     - 0
     - as before
     - -
     - 0
     - -
     - ``release-8.rst``
   * - release-9
     - 9d7d9dc, clean checkout
     - make -j3 signoff of eleven: ten held and SIGNOFF PASS, m512 OPEN, every figure equal to the record, 225 minutes; stopped at the SRAM count's self-test (make fault, corrected after it); no release
     - as before
     - 0
     - as before
     - -
     - 0
     - -
     - ``release-9.rst``
   * - release-10
     - 8b1fa1a, clean checkout
     - release 1.5: make -j3 signoff of eleven, exit 0, 190 minutes: ten held and SIGNOFF PASS, m512 OPEN, every figure equal to the record, every own check, proof, layer comparison and SRAM count passing; all eleven hand-offs pass
     - as before
     - 0
     - as before
     - -
     - 0
     - -
     - ``release-10.rst``
   * - m512-eco-1
     - 1d91465 working tree on m512-1
     - ECO1 and A1 on m512, proofs, layer comparisons; the design file check refused 7 edited files
     - +0.243 (A1, stage's timing); new paths +1.73 and more
     - 0
     - +0.065 (fast)
     - -
     - 0 (router)
     - 55%
     - ``m512-eco-1.rst``
   * - spares-4
     - 8466f1f, then 0a2b721 (same layouts, from 6abb981)
     - own checks of fifteen routed layouts, the spare check over every row: clk_ring spare flops 2,966.1 to 3,183.0 um from the farthest row point, failing without the pending row and listed with it; gates and clk_core flops 59.8 um (m512 59.9)
     - as before
     - 0
     - as before
     - -
     - 0
     - -
     - ``spares-4.rst``
   * - sram-power-2
     - bf4ce2f, A0's held layout
     - sign-off's power group on A0 with the command as installed (1.6d): SRAM rows 7.623 mW, unchanged, so the sram_power row stays
     - -
     - -
     - -
     - -
     - -
     - -
     - ``sram-power-2.rst``
