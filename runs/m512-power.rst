m512-power: attempts at the derivative's power goal without its SRAMs
=====================================================================

The derivative must draw at most 28.0 mW without its SRAMs by sign-off
(``power_mw - macro_power_mw``). The layout of run ``m512-1`` draws 28.661 mW. Each attempt
below is a layout of the derivative in a folder of its own (``FLOW_DIR=build/m512/NAME/flow``),
with one change read from the classes of the one before, measured by ``signoff run --only
power,goals`` on its routed layout. The changes were made through a settings file sourced at the
end of ``flow/settings.tcl`` for the run alone; none is kept.

Where the power goes
--------------------

By class against ``lp`` (``scripts/power_classes.py compare``, sign-off tables of runs
``release-7`` and ``m512-1``, mW)::

  clock tree buffers        961  3.932   1087  4.667   +0.735
    upper levels, ungated    44  0.692    100  0.993   +0.301
    ungated leaves          212  2.065    267  2.280   +0.215
  repair buffers           5237  1.993   5661  3.205   +1.212
    slew buffers           2361  0.585   3077  1.434   +0.849
    output buffers          209  0.229    209  0.481   +0.252
  logic                   18241  4.725  18898  5.045   +0.319
  spare flops               166  0.721    217  0.915   +0.194

The slew buffers carry the buses of the steering, position and tag units, which the placer
puts between the banks of both channels (``u_position`` at x = 2,383 um in the north channel,
``u_steer_in`` from 674 to 1,609 um), and the output buffers drive the output pins from the
output stage at x = 2,000 to 2,500 um in the south channel. The upper levels of the tree are the
buffers that its 500 um spacing adds.

Attempts
--------

==========  ===================================================  ================  ==============
run         change                                               without SRAMs     outcome
==========  ===================================================  ================  ==============
m512-1      kept layout                                          28.661 mW         0.661 over
p2          no 500 um spacing; each clock gate farther than      29.200 mW         tree -0.148,
            150 um from its tree cell on a buffer of its own,                      gate buffers
            halfway                                                                +0.261, hold
                                                                                   cells +0.192
p3          the output stage's registers held to the east end    29.382 mW         output -0.109,
            column (a region of their own), on top of p2                           rebuffers
                                                                                   +0.337; setup
                                                                                   -0.002 ns
e3          channels of 31 rows (117.18 um)                      28.842 mW         more spares
                                                                                   and wire
e5          500 um spacing without the 150 um cluster bound      29.466 mW
e1          leaf slew aim 220 ps at slow, 140 ps at typical      -                 tree stage:
                                                                                   155.2 ps
e2          placement density 0.8                                -                 tree stage:
                                                                                   144.0 ps
e4          spacing 650 um                                       -                 tree stage:
                                                                                   168.9 ps
e6          no spacing, the 150 um cluster bound, and the tree   -                 tree stage:
            stage held to sign-off's 150 ps in place of 130                        246.5 ps
==========  ===================================================  ================  ==============

The placer's routability target (0.7 in the flow), which sets how far it swells cells where the
routes would crowd, was then set to 0.8, 0.9, 1.0, 1.2 and 2.0, since the classes above show the
wires, not the cells, over ``lp``:

==========  ============  ================  ===============
run         target        without SRAMs     setup, flow
==========  ============  ================  ===============
m512-1      0.7           28.661 mW         +0.784 ns
e11         0.8           28.972 mW         +1.473 ns
e7          0.9           28.272 mW         +0.947 ns
e12         1.0           28.507 mW         +0.653 ns
e9, e10     1.2, 2.0      28.885 mW         +1.129 ns
==========  ============  ================  ===============

The figure moves by up to 0.7 mW with no trend in the target (1.2 and 2.0 give the same
placement, the swelling having stopped), so this spread is the noise of a new placement, not a
lever, and the kept layout stays as it is. Placement density 0.75 (e8) gave the kept layout's
placement again.

(p2 and p3 were laid out in ``build/m512/flow`` before the kept layout was laid out again there;
the others in their own folders. The tree stage fails above 130 ps of clock-pin slew at the
typical corner, except e1's own 140 ps and e6's 150 ps.)

Apart from the placement noise of the routability target, none comes closer than the kept
layout. What limits it: the long buses between the west end and
the banks of both channels (slew and output buffers, 1.10 mW over ``lp``) and the tree that
reaches both channels with its clock gates apart (0.74 mW), against a goal that leaves 1.94 mW
over ``lp`` for these and for the spares (0.19 mW) and the wrapper's logic (0.32 mW). The goal
stays open with the best figure, 28.661 mW, in ``signoff/pending``.
