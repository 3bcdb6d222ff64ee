ECO1 and A1 on the speed grade
==============================

Run ``g125-eco-1`` applied the ECO1 and A1 stages, unchanged in their search
for objects, to the routed database of the speed grade (the release 1.2
layout, held by hash in the same make run), in ``build/g125/eco1`` and
``build/g125/a1`` (``make g125-eco``, commit 80682b6). The grade's patched
sources lie in ``build/g125/eco1/src`` and ``build/g125/a1/src``, with design
files written from the A0 revisions' at 8.0 ns. Run ``g125-eco-probe`` then
turned one spare down on a scratch copy of the stage scripts to show the
setting at work.

The shared ECO scripts gained the grade's turn-down list, the new-path
table and the margin check in this commit. On the other bases the list is
empty and no margin applies, and the stages gave what they gave before:
``make held-a1`` rebuilt ECO1 and A1 on A0 and found every DEF and GDS of A0,
ECO1 and A1 equal to release 1.0, and ``make compact-eco`` gave 3 and 51
spares with 9 and 115 nets rerouted, as run ``eco-compact-2`` did, with both
proofs and layer comparisons passing.

g125-eco-1: both stages pass
----------------------------

::

  spare spare_83_nor2_1 (sg13g2_nor2_1) for first nor lost_first at 403.2 822.1
  spare spare_83_inv_1 (sg13g2_inv_1) for fresh at 399.6 822.1
  spare spare_83_nand2_1 (sg13g2_nand2_1) for copy of _20044_ on fresh at 401.3 822.1
  ECO1: 3 spares, 8 nets rerouted   (router markers 0, antenna violations 0)
  net a1_flags_0_0 spans 374 um, led through 1 spare buffers
  net a1_flags_0_2 spans 493 um, led through 1 spare buffers
  net a1_flags_1_0 spans 836 um, led through 1 spare buffers
  A1: 52 spares, 119 nets rerouted  (router markers 0, antenna violations 0)

A1 took eight spare flops for the banks' clamp registers, each on an
ungated leaf of ``clk_core`` that the grade's schedule does not delay, and
led three flag nets through spare buffers. The stages need no setting of
their own on the grade: the same queries found the registers, the kept clamp
nets and the spares.

Timing of each stage, from the ECO timing script at 8.0 ns (one extraction a
corner, capacitance 12% up at slow and down at fast, as sign-off scales it),
against the grade's own flow timing (func slow +0.579, fast hold +0.086):

=====  ======  ===================  ===================
mode   corner  ECO1 setup / hold    A1 setup / hold
=====  ======  ===================  ===================
func   slow    +0.597 / +0.276      +0.597 / +0.275
func   typ     +2.457 / +0.159      +2.456 / +0.159
func   fast    +3.024 / +0.084      +3.025 / +0.083
shift  slow    +2.093 / +0.239      +2.092 / +0.238
shift  typ     +4.516 / +0.113      +4.516 / +0.113
shift  fast    +5.847 / +0.028      +5.847 / +0.028
=====  ======  ===================  ===================

The worst paths of both revisions are the grade's own: no new path comes
near them. Each new net with its driver, routed length and worst slacks
(``reports/final_func_{slow,fast}_eco_nets.txt``; setup at the slow corner,
hold at the fast corner), the tightest first:

==============================  ==================  ======  ======  ======
new net                         driver              length  setup   hold
==============================  ==================  ======  ======  ======
a1_u_bank_1_clamp_high_n        spare_92_nor2_1     285 um  +0.934  +0.815
a1_u_bank_1_saturation_d        spare_89_a21oi_1    11 um   +0.934  +0.287
a1_u_bank_6_saturation_d        spare_61_a21oi_1    11 um   +1.07   +0.405
a1_u_bank_5_saturation_d        spare_56_a21oi_1    16 um   +1.21   +0.261
a1_u_bank_7_saturation_d        spare_32_a21oi_1    11 um   +1.27   +0.364
a1_u_bank_3_saturation_d        spare_98_a21oi_1    11 um   +1.31   +0.350
a1_u_bank_2_saturation_d        spare_95_a21oi_1    11 um   +1.39   +0.317
a1_u_bank_0_saturation_d        spare_118_a21oi_1   11 um   +1.43   +0.317
a1_u_bank_4_saturation_d        spare_52_a21oi_1    11 um   +1.54   +0.306
a1_flags_0_0_repeater0          spare_64_buf_1      408 um  +3.77   +0.975
a1_flags_0_2_repeater0          spare_56_buf_1      509 um  +4.65   +0.562
a1_flags_1_0_repeater0          spare_60_buf_1      898 um  +3.77   +0.818
a1_flags_2_0                    spare_51_nor2_1     284 um  +3.77   +0.388
a1_status_d                     spare_48_nand2_1    50 um   +2.36   +0.330
eco1_fresh_copy0                spare_83_nand2_1    27 um   +5.44   +0.343
==============================  ==================  ======  ======  ======

Every new net of the grade's A1 (ECO1's three included), from the two
reports of A1, with setup at the slow corner and hold at the fast corner in
ns and the routed length in um::

  net                          driver             cell            length   setup    hold
  a1_flags_0_0                 spare_64_nor2_1    sg13g2_nor2_1        4   3.769   0.975
  a1_flags_0_0_repeater0       spare_64_buf_1     sg13g2_buf_1       408   3.769   0.975
  a1_flags_0_1                 spare_60_nor2_1    sg13g2_nor2_1        4    4.16   0.818
  a1_flags_0_2                 spare_56_nor2_1    sg13g2_nor2_1        4   4.649   0.562
  a1_flags_0_2_repeater0       spare_56_buf_1     sg13g2_buf_1       509   4.649   0.562
  a1_flags_0_3                 spare_85_nor2_1    sg13g2_nor2_1        4    5.45   0.388
  a1_flags_1_0                 spare_60_nand2_1   sg13g2_nand2_1       6   3.769   0.818
  a1_flags_1_0_repeater0       spare_60_buf_1     sg13g2_buf_1       898   3.769   0.818
  a1_flags_1_1                 spare_85_nand2_1   sg13g2_nand2_1     116   4.649   0.388
  a1_flags_2_0                 spare_51_nor2_1    sg13g2_nor2_1      284   3.769   0.388
  a1_status_d                  spare_48_nand2_1   sg13g2_nand2_1      50   2.365    0.33
  a1_status_next_n             spare_48_inv_1     sg13g2_inv_1         3   2.365    0.33
  a1_u_bank_0_clamp_high_n     spare_119_nor2_1   sg13g2_nor2_1      106   1.439   0.636
  a1_u_bank_0_clamp_low_n      spare_118_nor2_1   sg13g2_nor2_1        4   1.665   0.588
  a1_u_bank_0_saturation_d     spare_118_a21oi_1  sg13g2_a21oi_1      11   1.439   0.317
  a1_u_bank_0_valid_n          spare_117_inv_1    sg13g2_inv_1       116   6.249   0.317
  a1_u_bank_1_clamp_high_n     spare_92_nor2_1    sg13g2_nor2_1      285   0.934   0.815
  a1_u_bank_1_clamp_low_n      spare_89_nor2_1    sg13g2_nor2_1        3   1.422   0.586
  a1_u_bank_1_saturation_d     spare_89_a21oi_1   sg13g2_a21oi_1      11   0.934   0.287
  a1_u_bank_1_valid_n          spare_89_inv_1     sg13g2_inv_1         6   6.528   0.287
  a1_u_bank_2_clamp_high_n     spare_95_nor2_1    sg13g2_nor2_1        4   1.814   0.637
  a1_u_bank_2_clamp_low_n      spare_94_nor2_1    sg13g2_nor2_1      100   1.398    0.68
  a1_u_bank_2_saturation_d     spare_95_a21oi_1   sg13g2_a21oi_1      11   1.398   0.317
  a1_u_bank_2_valid_n          spare_96_inv_1     sg13g2_inv_1       100   6.242   0.317
  a1_u_bank_3_clamp_high_n     spare_98_nor2_1    sg13g2_nor2_1        4   1.355   0.602
  a1_u_bank_3_clamp_low_n      spare_97_nor2_1    sg13g2_nor2_1       98   1.315   0.709
  a1_u_bank_3_saturation_d     spare_98_a21oi_1   sg13g2_a21oi_1      11   1.315    0.35
  a1_u_bank_3_valid_n          spare_99_inv_1     sg13g2_inv_1        94   6.253    0.35
  a1_u_bank_4_clamp_high_n     spare_53_nor2_1    sg13g2_nor2_1       95   1.548   0.676
  a1_u_bank_4_clamp_low_n      spare_52_nor2_1    sg13g2_nor2_1        3   2.498   0.567
  a1_u_bank_4_saturation_d     spare_52_a21oi_1   sg13g2_a21oi_1      11   1.548   0.306
  a1_u_bank_4_valid_n          spare_51_inv_1     sg13g2_inv_1       100   6.271   0.306
  a1_u_bank_5_clamp_high_n     spare_58_nor2_1    sg13g2_nor2_1      209   1.217    0.75
  a1_u_bank_5_clamp_low_n      spare_55_nor2_1    sg13g2_nor2_1      104   1.562   0.699
  a1_u_bank_5_saturation_d     spare_56_a21oi_1   sg13g2_a21oi_1      16   1.217   0.261
  a1_u_bank_5_valid_n          spare_56_inv_1     sg13g2_inv_1         6   6.586   0.261
  a1_u_bank_6_clamp_high_n     spare_62_nor2_1    sg13g2_nor2_1      100   1.079   0.775
  a1_u_bank_6_clamp_low_n      spare_61_nor2_1    sg13g2_nor2_1        3   1.738   0.651
  a1_u_bank_6_saturation_d     spare_61_a21oi_1   sg13g2_a21oi_1      11   1.079   0.405
  a1_u_bank_6_valid_n          spare_62_inv_1     sg13g2_inv_1        91   6.063   0.405
  a1_u_bank_7_clamp_high_n     spare_65_nor2_1    sg13g2_nor2_1      116   1.272   0.698
  a1_u_bank_7_clamp_low_n      spare_32_nor2_1    sg13g2_nor2_1        3   1.831   0.593
  a1_u_bank_7_saturation_d     spare_32_a21oi_1   sg13g2_a21oi_1      11   1.272   0.364
  a1_u_bank_7_valid_n          spare_33_inv_1     sg13g2_inv_1        94   6.209   0.364
  eco1_fresh                   spare_83_inv_1     sg13g2_inv_1         3   6.196   0.343
  eco1_fresh_copy0             spare_83_nand2_1   sg13g2_nand2_1      27   5.449   0.343
  eco1_fresh_n                 spare_83_nor2_1    sg13g2_nor2_1        6   6.196   0.343

Every new path keeps more than the 0.1 ns that the grade's stages must keep
at the slow corner, so no spare is turned down and the grade's list in
``flow/eco_setup.tcl`` stays empty. The worst is the clamp path of bank 1,
through the spare ``nor2_1`` that drives 285 um to the bank's ``a21oi_1``;
the specification estimated about +0.35 ns for the same path at 8.0 ns on
A0's placement, which the grade's timing-driven placement and schedule beat.
The flag tree and status merge cross into ``clk_ring``'s register only
through the 7.62 ns maximum delay of the crossing (+2.36 ns).

Equivalence: the equivalence checker proved each netlist equal to the
synthesis of its patched sources at 8.0 ns (equivalent, exit status 0,
register by register, with ``scan_en`` and ``scan_mode`` held at 0), and the
proof's renamed registers equal the stage's map (ECO1: 0 of 0; A1: 8 of 8).

Layer comparison against the grade's GDS (``build/g125/compare``)::

  ECO1: 33 layers compared, 8 differ, in 39.5 s
        Metal2 13.649 um2, Via1 0.180, Via2 1.047, Metal3 39.007, Via3 0.397,
        Metal4 33.143, Via4 0.361, Metal5 95.800
  compare_layers: PASS, only Metal1 to Metal5 and Via1 to Via4 differ
  A1:   33 layers compared, 8 differ, in 44.9 s
        Metal2 184.708 um2, Via1 3.153, Via2 12.610, Metal3 966.767, Via3 7.184,
        Metal4 443.469, Via4 4.404, Metal5 613.675
  compare_layers: PASS, only Metal1 to Metal5 and Via1 to Via4 differ

Both revisions keep A0's die, 8 macros and 334 signal pins (``make
check-pins`` on each revision's DEF). ``make eco-margin-selftest`` times A1
with a margin of 1.0 ns, and the stage's check fails as it must::

  new paths keep less than 1.0 ns of setup slack at the slow corner:
  a1_u_bank_1_clamp_high_n (spare_92_nor2_1, 0.934 ns), a1_u_bank_1_saturation_d (spare_89_a21oi_1, 0.934 ns)

The function checks of the grade's patched sources at 8.0 ns (``make
test-revisions``): lock, design, bench (16 of 16), coverage and mutants pass
for both, with the two survivors of A0 and the throughput of the grade
(1000 and 985.7 M values/s).

g125-eco-probe: a spare turned down
-----------------------------------

To see the setting work, a scratch copy of the stage scripts named
``spare_92_nor2_1`` under the grade's A1 and ran the stage on the grade's
ECO1 database into a scratch folder; the committed list was not changed::

  skip spare_92_nor2_1 for u_bank_1 clamps 2 and 3
  A1: 52 spares, 119 nets rerouted

The stage took the next free ``nor2_1``, ``spare_124_nor2_1``, which drives
329 um. The bank 1 clamp path went from +0.934 to +1.02 ns at the slow
corner, and its hold at the fast corner from +0.815 to +0.800 ns. Since the path already kept
0.834 ns over the margin, the released list stays empty.
