g125-1: the first layouts of the speed grade
============================================

The grade's scripts as commit ad6d2fb has them, but for the two settings
that run ``g125-2`` added (the corner scale of the wire capacitance and the
setup margin of repair, both empty here). Command, at the pinned thread count::

  make GRADE=g125 route

Each layout took under two minutes from synthesis to GDS. Synthesis read
the grade's flow constraints at 8.0 ns and gave 22,851 cells (A0: 24,369 at
9.433 ns), met by its own estimate with 0.05 ns to spare.

Same die, macros and pins
-------------------------

The floorplan placed all 334 signal pins from ``flow/pins_a0.csv``. Against
A0's routed DEF of run ``release-4``::

  pin_table: PASS: 334 signal pins (layer and box), 8 macros (master, place and orientation) and the die equal to build/flow/final.def

The schedule left on after the tree
-----------------------------------

In the first layout the clock-tree stage read the flow constraints again
with the trees built, and the ideal-clock latencies of the planned schedule
(-0.75 ns on the SRAM clock pins, +0.60 ns on the registers behind the
combine gates) stayed on those pins, since reading the constraints again does
not take a pin's latency off. The stage's own report then gave every SRAM
clock pin at exactly -0.750 ns and every read-data register at 0.600 ns. The
taps themselves were chosen from the tree cells' real arrivals, which carry
no latency, so the layout was sound, but the report was not. The grade's flow
constraints now take the latencies off when the trees are built (review row
G12). The layout built after the fix has the same taps, and its report reads:

====  ================  ==================  =======================
bank  SRAM clock (ns)   read-data (ns)      read data after SRAM (ns)
====  ================  ==================  =======================
0     1.085             2.273               1.188
1     0.963             2.314               1.351
2     1.011             2.288               1.277
3     1.150             2.295               1.145
4     1.204             2.317               1.113
5     1.172             2.280               1.108
6     1.139             2.279               1.140
7     1.214             2.259               1.045
====  ================  ==================  =======================

These are the stage's estimates at placement, at the slow corner. Each
combine gate takes its clock through one ``sg13g2_dlygate4sd3_1``, 0.54 to
0.66 ns at the slow corner.

The flow's timing
-----------------

Final timing on the flow's own extraction, one session a mode and corner::

  func   slow  setup WNS   0.378 TNS    0.000  hold WNS   0.315 TNS    0.000
  func   fast  setup WNS   2.728 TNS    0.000  hold WNS   0.083 TNS    0.000
  shift  slow  setup WNS   2.178 TNS    0.000  hold WNS   0.256 TNS    0.000
  shift  fast  setup WNS   5.647 TNS    0.000  hold WNS   0.073 TNS    0.000

The worst setup path is the read path of bank 7, SRAM to
``u_bank_7.read_data_q[12]``, with 7.87 ns of access and the capture clock
through the delay cell. Placement with the schedule modelled read +0.68 ns
(``place_summary.txt``), so the schedule's model held.

Sign-off's timing
-----------------

The whole sign-off of this layout found one endpoint short at the slow
corner (stopped after its LVS, with DRC still running, once the cause was
clear; every group before it passed)::

  FAIL  slack        38 of 39 items passed, 215 s
        fail setup/func/slow_1p08V_125C: -0.041287 ns (at least 0), u_tag.index_q[3][1]$_DFF_PP0_/Q to u_tag.address_q[3][6]$_DFF_PP0_/D; 1 of 9842 endpoints miss, by 0.04129 ns in all

The flow's extraction gave the same path +0.405 ns. The difference, 0.45 ns,
lies in the wires: sign-off times the slow corner with the extraction's
capacitance times 1.12, and this path drives 138 fF from an ``inv_1``
(``rebuffer1715``, 0.86 ns of slew) and 29 fF from a ``nor4_1``, so each
of those stages and the setup time at the end (0.47 ns for a slow input)
grew with the load. Launch and capture clocks moved 0.15 and 0.11 ns later
each. The next paths, all in the tag unit, read +0.18 to +0.33 ns at
sign-off. The read paths were not among sign-off's five worst. The flow had
repaired setup with no margin on estimates at nominal capacitance, so it left
the weak drivers on a path that read +0.4 ns to it (review row G13).

Fix, in run ``g125-2``: the grade scales every wire estimate of the flow by
sign-off's factors, 1.12 at the slow corner and 0.88 at the fast one, and
repairs setup with 0.1 ns in hand for the extraction's resistance, which the
scale does not cover.
