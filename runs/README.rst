Runs
====

Each row is one run of the flow or of the sign-off that decided something,
failed ones included. Slack is in ns at the slow corner (1.08 V, 125 C) in
functional mode unless the row says otherwise, and hold is the worst hold
slack of the same run. Overflow counts global-route tracks over the adjusted
capacity. Area is the placed cell area over the core. A record of each run is
beside this file.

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
