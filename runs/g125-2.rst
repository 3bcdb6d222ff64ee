g125-2: the speed grade closed and signed off
=============================================

Commit ad6d2fb, which adds the two settings of the grade that run ``g125-1``
lacked: every wire estimate of the flow scaled by corner as sign-off scales
its extraction (1.12 slow, 0.88 fast), and setup repair with 0.1 ns in hand.
Commands, in the working tree at the pinned four threads, then the whole
sign-off with its figures recorded::

  make GRADE=g125 route
  signoff run signoff/harq_combiner_g125.toml -j 8 --record --out build/signoff/harq_combiner_g125
  make own-checks-g125

The layout took under two minutes. The same scripts at eight threads gave a
DEF equal byte for byte. A0 rebuilt with these scripts in
``build/a0check/flow`` keeps its release hashes (DEF and GDS), since every
new setting is empty on the base grade.

Before and after
----------------

Global routing ended with no overflow (final congestion report, every
layer 0 / 0 / 0; tightest area 94% of what detailed routing can fill, at the
middle of the channel), and detailed routing left no violation.

=============================================  ==============  ==============
figure                                         g125-1          g125-2
=============================================  ==============  ==============
placed, slack with the schedule modelled       +0.68 ns        +0.78 ns
global route, flow's estimate                  -               +0.64 ns,
                                                               hold +0.10 ns
flow's final timing, setup slow                +0.378 ns       +0.579 ns
flow's final timing, hold fast (func, shift)   +0.083, +0.073  +0.086, +0.033
sign-off setup, slow                           -0.041 ns       +0.614 ns
sign-off hold (worst of both modes, fast)      -               +0.063 ns
hold endpoints repaired after the tree         -               1,121
hold buffers after the tree                    -               1,243
cell area (sign-off)                           -               575,114 um²
=============================================  ==============  ==============

The corner scale made repair reach the tag unit's weak drivers: its address
path, -0.041 ns at sign-off in ``g125-1``, now reads +1.415 ns on the flow's
extraction, and sign-off's five worst setup paths are all read paths of banks
7, 6 and 0. Sign-off's worst paths by mode and corner::

  func  slow  setup  +0.6142  u_bank_7.u_sram_bank.u_sram -> u_bank_7.read_data_q[3]
  func  fast  hold   +0.0904  u_steer_out.lane_channel_q[0] -> u_steer_out.out_chan_q[0]
  func  slow  hold   +0.2741  u_bank_3.access_row_q[8] -> u_bank_3.combine_row_q[8]
  shift fast  hold   +0.0628  scan_in[2] -> u_bank_4.read_data_q[23]

The tightest hold at the slow corner is an access-to-combine path and in
``shift`` a scan input into a read register, both behind the delayed combine
gate, as the schedule predicts. Hold repair at the fast corner covered them.

Schedule as routed
------------------

Clocks report on the routed DEF (``make own-checks-g125``):

===============================  ==================  ==================
figure                           slow corner         fast corner
===============================  ==================  ==================
``clk_core`` registers, mean     1.551 ns            0.728 ns
``clk_core`` registers, skew     0.830 ns            0.345 ns
SRAM clock pins                  0.635 to 0.897 ns   0.273 to 0.420 ns
read registers after the SRAM    1.249 to 1.449 ns   0.558 to 0.691 ns
SRAM lead under the mean         0.794 ns            0.381 ns
``clk_ring`` registers, mean     0.729 ns            0.323 ns
``clk_ring`` registers, skew     0.014 ns            0.009 ns
hold into the SRAM pins          +0.924 ns           +0.427 ns
===============================  ==================  ==================

The ``clk_core`` skew is the schedule: the registers behind the eight
combine gates take their clock about 0.6 ns after the rest (slow corner).
Hold into the SRAM pins is the timer's on the flow's SPEF (``make
path-classes``, run ``budget-1``); the SRAMs' own hold times are 0.896 ns
slow and 0.338 ns fast.

Six banks' SRAM taps hang on the tree's root (a ``buf_16`` on this tree) and
banks 6 and 7 on the net below it, once the root has eight loads; bank 7's is
the latest SRAM clock and holds the worst read path. The delay cells ahead of
the combine gates give 0.57 to 0.62 ns slow and 0.25 to 0.27 ns fast (the
timer on the flow's SPEF). The clocks report agrees with the timer within
0.076 ns slow and 0.102 ns fast on every clock pin (``compare_arrivals:
PASS`` at both corners, tolerance 0.15 ns).

Sign-off
--------

``SIGNOFF PASS harq_combiner_g125: 29 passed`` in 39 minutes (DRC 2,352 s
of it, beside a CI run for 11 minutes). Figures written to
``runs/signoff.csv``::

  bench_peak_msps=1000 bench_frame_msps=985.7 die_area_um2=4.9331e+06 power_mw=42.013
  period_ns=8 setup_slack_ns=0.61422 hold_slack_ns=0.062774 max_delays_ns=8

IR drop 0.19% on VDD and 0.19% on VSS, DRC and LVS clean (the SRAM a black
box, density not checked, as for A0), antennas clean.

Power of the workload against A0's (run ``release-4``), at the typical
corner, in mW:

====================  ==============  ==============
class                 A0 at 106 MHz   g125 at 125 MHz
====================  ==============  ==============
clock tree            5.82            6.97
sequential            15.20           17.78
combinational         7.20            8.44
SRAMs                 7.62            8.83
leakage               0.01            0.01
total                 35.84           42.01
====================  ==============  ==============

The total rises by 17.2%, with the clock rate's 17.9%; the extra hold
buffers and delay cells are within the combinational and clock figures.

Own checks
----------

On the routed DEF and netlist, all passing: the floorplan with A0's bars,
spares (1,067 in 166 clusters, each kind within 60 um, 2.97% of the cell
area), scan (eight chains, 658 or 659 flops on ``clk_core`` and 142 on
``clk_ring``), route layers, nothing on TopMetal2, the scan shift of 512
patterns through every chain, the four-state reset check on the routed
netlist, and the clocks report with its cross-check. The die, the eight
macros and the 334 signal pins equal A0's routed DEF (``make check-pins``).
The open router's congestion map of the global routes reads 43 to 50% in the
gaps, 74.6% and 60.5% mean at the channel's west and east ends and 75.2% over
the channel, A0's figures within a point.

Not checked here: no ECO revision of the grade was made.
