Run budget-1: the timing budget at 8.0 ns, by path class
========================================================

The speed grade g125 lays out the frozen A0 design again with ``clk_core``
at 8.0 ns instead of 9.433 ns. This run splits the setup and hold slack of
four routed views into path classes. The views are A0 as released, timed
at 9.433 ns and then at 8.0 ns on the same layout, and the grade's first and
final layouts at 8.0 ns (runs ``g125-1`` and ``g125-2``). You can see from the classes where the 1.433 ns goes and
what the grade's clock schedule and placement buy back.

How the figures were read
-------------------------

``scripts/path_classes.tcl`` runs in the static timer alone (``sta``). It
reads one corner's cell and SRAM Liberty, the routed netlist and its SPEF,
and then the functional constraints with the clock trees taken as built, so
every clock is propagated. The constraints bring the 5% on-chip variation
derates, a setup uncertainty of 0.28 ns and a hold uncertainty of 0.05 ns.
The timer removes clock reconvergence pessimism. Every loaded net must have
parasitics, and every class must select at least one path. Either failure
stops the script with a ``FAIL`` line.

``make path-classes`` runs the script once per corner, with a new timer
for each, on ``$(CLASS_FLOW)/final.v`` with ``final_slow.spef`` or
``final_fast.spef``. The slow report gives the setup classes. The fast
report gives the hold classes. These were the commands, with the include
given on the command line::

  make -f Makefile -f make/budget.mk path-classes \
    CLASS_FLOW=/var/cache/harq/rel5_build/flow CLASS_OUT=/var/cache/harq/budget/a0_9433_%.txt
  make -f Makefile -f make/budget.mk path-classes GRADE=g125 \
    CLASS_FLOW=/var/cache/harq/rel5_build/flow CLASS_OUT=/var/cache/harq/budget/a0_8000_%.txt
  make -f Makefile -f make/budget.mk path-classes GRADE=g125 \
    CLASS_FLOW=/var/cache/harq/g125snap CLASS_OUT=/var/cache/harq/budget/g125_8000_%.txt
  make path-classes GRADE=g125 CLASS_OUT=build/budget/g125_final_%.txt

``GRADE=g125`` sets the constraints to ``constraints/g125/func.sdc``
(8.0 ns). Without it, the constraints are ``constraints/func.sdc``
(9.433 ns). The A0 views are a clean build of a9b8bfa, which is the commit
of run ``release-4``. Their flow timing reads the setup slack of the
released layout, +0.795 ns. The grade's first views are copies of the routed
netlist and SPEFs of run ``g125-1``; the last command, with the include
then in the Makefile, read the final layout of run ``g125-2`` in
``build/g125/flow``. Each corner took about 25 s.

The classes are selected as follows:

=====================================  ==========================================================
class                                  selection
=====================================  ==========================================================
read data                              ``-from`` the eight SRAMs ``-to`` the data pins of
                                       ``u_bank_*.read_data_q*``
combine                                ``-from u_bank_*.read_data_q*`` ``-to`` the data pins of
                                       ``u_bank_*.write_data_q*``
into the SRAM pins                     ``-to`` every SRAM input but ``A_CLK`` and ``B_CLK``
other register to register             ``clk_core`` registers to ``clk_core`` setup checks, less
                                       the three classes above, SRAM pins, ``RESET_B`` and ports
crossings                              ``-from clk_core -to clk_ring`` and the reverse, both under
                                       ``set_max_delay``
reset recovery                         ``-to`` every ``RESET_B`` pin
hold into the SRAM pins                ``-path_delay min`` ``-to`` the same SRAM inputs
hold, everything                       ``-path_delay min``, worst path
=====================================  ==========================================================

The endpoints of the read and write registers appear in "other" only
through the starts that their own class leaves out. Otherwise, the worst
path into a ``read_data_q`` bit, which starts at its SRAM, would hide a
slower path into that bit from an ordinary register.

Figures
-------

The table gives the worst slack in ns, setup at the slow corner and hold at
the fast corner unless a row says otherwise. The last column gives the
figures from another extraction, for A0 at 9.433 ns and at 8.0 ns.

============================================  ==========  ==========  ==========  ==========  ==============
class                                         A0, 9.433   A0, 8.0     g125-1      g125-2      other, A0
============================================  ==========  ==========  ==========  ==========  ==============
read data into ``read_data_q``                +0.796      -0.637      +0.388      +0.581      +0.80 / -0.64
combine, ``read_data_q`` to ``write_data_q``  +4.250      +2.817      +1.767      +1.720      +4.25 / +2.82
into the SRAM pins                            +4.031      +2.598      +2.583      +2.381      +4.03 / +2.60
other register to register                    +1.254      -0.179      +0.405      +1.085      +1.25 / -0.18
crossing ``clk_ring`` to ``clk_core``         +3.176      +1.743      +2.178      +2.393      +3.21 / +1.78
crossing ``clk_core`` to ``clk_ring``         +6.248      +4.815      +5.432      +5.348      -
reset recovery                                +5.011      +3.578      +3.165      +3.857      +5.0 / +3.6
hold into the SRAM pins, fast                 +0.371      +0.371      +0.422      +0.427      -
hold into the SRAM pins, slow                 +0.874      +0.874      +0.992      +0.924      +0.87
hold, everything, fast                        +0.090      +0.090      +0.107      +0.097      -
============================================  ==========  ==========  ==========  ==========  ==============

On the same layout, every setup class of A0 loses exactly 1.433 ns at
8.0 ns and hold does not move. The crossings lose the same amount, because
their ``set_max_delay`` takes the period. Two classes fail at
8.0 ns on A0's layout, the read data and the other register paths. Both
layouts of the grade pass every class on the flow's extraction. The first
(``g125-1``) still missed by 0.041 ns in the tag unit at sign-off, whose
extraction is heavier; the final one (``g125-2``) repaired on estimates
scaled as sign-off scales, which moved the other register paths to
+1.085 ns here.

These were the worst endpoints of A0 and of the first layout of the grade:

=====================================  ===================================================  ==================================================
class                                  A0                                                   g125
=====================================  ===================================================  ==================================================
read data                              ``u_bank_7.read_data_q[25]`` from ``B_DOUT[25]``     ``u_bank_7.read_data_q[23]`` from ``B_DOUT[23]``
combine                                ``u_bank_5.read_data_q[17]`` to                      ``u_bank_3.read_data_q[24]`` to
                                       ``write_data_q[16]``                                 ``write_data_q[24]``
into the SRAM pins                     ``u_bank_3.request_row_q[2]`` to ``B_MEN``           ``u_bank_7.request_row_q[0]`` to ``B_MEN``
other, worst three registers           ``u_tag.address_q``, ``u_steer_in.row_q``,           ``u_tag.address_q``, ``u_steer_in.row_q``,
                                       ``u_position.lane_position``                         ``u_steer_in.select_q``
crossing ``clk_ring`` to ``clk_core``  ``u_ring_bridge.request_addr_q[3]`` to               ``u_ring_bridge.request_addr_q[0]`` to
                                       ``u_table.g_entry[29].u_gate.u_cell/GATE``           ``u_table.g_entry[18].u_gate.u_cell/GATE``
reset recovery                         ``u_core_reset_sync.sync_second`` to                 ``u_core_reset_sync.sync_second`` to
                                       ``u_steer_out.out_pos_q[22]``                        ``u_tag.lane_couples_q[7][5]``
hold into the SRAM pins, fast          ``u_bank_7.write_data_q[24]`` to ``A_DIN[24]``       ``u_bank_0.write_data_q[2]`` to ``A_DIN[2]``
=====================================  ===================================================  ==================================================

Clock arrivals
--------------

The figures of this section and the next are those of A0 and of the grade's
first layout (``g125-1``); the final layout's follow them.

The arrivals of ``clk_core`` are read from the timer on propagated clocks,
midway between early and late. At the slow corner, the mean arrival at the
4,607 register clock pins, SRAMs aside, is 1.638 ns on A0 and 1.684 ns on
the grade (0.710 and 0.720 ns at the fast corner). Bank by bank at the slow
corner, in ns, with the offset being the ``read_data_q`` mean less the
SRAM's ``B_CLK``:

======  ===========  ===========  ========  ===========  ===========  ========
bank    A0 SRAM      A0 read      A0        g125 SRAM    g125 read    g125
        ``B_CLK``    registers    offset    ``B_CLK``    registers    offset
======  ===========  ===========  ========  ===========  ===========  ========
0       1.074        1.615        0.540     0.972        2.174        1.202
1       1.156        1.656        0.500     0.860        2.233        1.373
2       1.108        1.690        0.583     0.910        2.243        1.333
3       1.083        1.708        0.625     1.012        2.243        1.231
4       1.086        1.602        0.516     1.063        2.236        1.173
5       1.217        1.635        0.418     1.072        2.207        1.135
6       1.113        1.677        0.564     1.049        2.206        1.157
7       1.051        1.716        0.665     1.127        2.220        1.093
======  ===========  ===========  ========  ===========  ===========  ========

At the fast corner, the offsets are 0.18 to 0.28 ns on A0 and 0.46 to
0.60 ns on the grade. A0's register mean and SRAM arrivals agree with the
timer's figures in run ``clocks-1`` (1.638 ns, bank 0 at 1.020 / 1.128 ns
early / late).

The grade's read registers take their clock 0.50 to 0.63 ns later than
A0's, through the delay cell ahead of each bank's combine gate. The SRAM
clock pins come in at 0.86 to 1.13 ns (midway) against the aim of 0.80 ns. Bank 7 has the latest
SRAM clock and the smallest offset, so it holds the worst read path.

Causes, class by class
----------------------

Read data (-0.637 to +0.388 ns). The grade gains 1.025 ns on A0 at 8.0 ns,
and three changes make up most of that gain. The capture clock at the
read register arrives 0.464 ns later. The SRAM output to ``D`` takes
0.152 ns instead of 0.621 ns. The register's setup time is 0.322 ns instead
of 0.485 ns, on a sharper slew. The SRAM clock arrives 0.080 ns later,
which costs part of the gain, and the rest is within 0.02 ns. The wire got
shorter because the grade placed the read registers of banks 3 and 7 under
their SRAMs' data outputs. Their mean x is 2,407 and 2,440 um on the grade,
against 2,020 and 1,974 um on A0, and the SRAMs span 2,310 to 2,995 um.
The read registers of the other banks moved by 0.04 to 0.13 mm.

Combine (+2.817 to +1.767 ns). Moving the read registers to the SRAM costs
the combine stage what the read stage gains, and more. The launch clock is
0.60 ns later by the schedule. The read register's output now drives the
wire back to the combine adder, which stayed where it was. On the worst bit
(bank 3's ``read_data_q[24]``, at x = 2,776 um against its adder input at
1,972 um) that wire is 0.19 pF across about 800 um, driven by a
``sg13g2_sdfrbpq_1``. Its clock-to-output delay is
1.154 ns (0.405 ns on A0). In the grade, 107 of the 256 read registers
drive more than 0.05 pF, against 17 on A0. This class still has 1.77 ns in
hand, so the layout needs no change. If the combine stage ever binds, a
stronger flop or a buffer on these wires is the first remedy.

Other register to register (-0.179 to +0.405 ns). The repair at 8.0 ns
shortened the ``u_tag`` address path from 7.02 to 6.35 ns of data delay.
``u_position.lane_position`` leaves the worst three, and
``u_steer_in.select_q`` (+0.736 ns) takes its place.

Crossings (+1.743 to +2.178 ns from ``clk_ring``, +4.815 to +5.432 ns from
``clk_core``). Both directions gain on the new layout. The bound ignores
clock latency, so the schedule plays no part in them.

Reset recovery (+3.578 to +3.165 ns). The reset tree from
``u_core_reset_sync.sync_second`` to its farthest ``RESET_B`` pin takes
3.82 ns on the grade against 3.42 ns on A0. Over 3 ns remains.

Hold into the SRAM pins (+0.371 to +0.422 ns, fast corner). The grade
gains 0.05 ns. Its worst pin is in bank 0, whose ``A_CLK`` arrives 0.04 ns
earlier than on A0.

Into the SRAM pins stays within 0.02 ns.

The final layout
----------------

The final layout of the grade (run ``g125-2``) keeps the schedule. Its
register clock pins arrive at 1.504 ns on the mean at the slow corner
(0.659 ns fast), its SRAM clock pins at 0.63 to 0.86 ns, and its read
registers 1.23 to 1.41 ns after their SRAM (0.53 to 0.63 ns at the fast
corner). The read path of bank 7, whose SRAM clock is the latest, is its
worst at +0.581 ns. The tag unit's address path, which the first layout
left on weak drivers, reads +1.415 ns, and the worst of the other paths is
now ``u_steer_in.row_q`` from ``u_input.beat_position_q`` at +1.085 ns.
The combine stage keeps +1.720 ns. Hold is worst on a scan link into a
read register (a spare flop's ``Q`` into ``u_bank_3.read_data_q[31]/SCD``,
+0.097 ns at the fast corner), which the later clock of the read registers
makes the tightest kind of link.

On sign-off's extraction
------------------------

The same script on the SPEFs that sign-off extracted for its own timing
(slow and fast corners), with the flow's netlist of each layout: A0's from
run ``release-4`` and the grade's from run ``g125-2``::

  make path-classes GRADE=g125 CLASS_FLOW=build/budget/a0_signoff CLASS_OUT=build/budget/a0_8000_signoff_%.txt
  make path-classes CLASS_FLOW=build/budget/a0_signoff CLASS_OUT=build/budget/a0_9433_signoff_%.txt
  make path-classes GRADE=g125 CLASS_FLOW=build/budget/g125_signoff CLASS_OUT=build/budget/g125_signoff_%.txt

Each folder holds links to ``final.v`` and to sign-off's
``slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef``. No loaded net was
left without parasitics. A0's read path reads +0.740 ns at 9.433 ns and the
grade's +0.614 ns at 8.0 ns, each equal to its sign-off's worst setup slack.

============================================  ==========  ==========  ==========
class                                         A0, 9.433   A0, 8.0     g125-2
============================================  ==========  ==========  ==========
read data into ``read_data_q``                +0.740      -0.693      +0.614
combine, ``read_data_q`` to ``write_data_q``  -           +2.704      +1.506
into the SRAM pins                            -           +2.162      +1.998
other register to register                    -           -0.571      +0.963
crossing ``clk_ring`` to ``clk_core``         -           +1.441      +2.094
reset recovery                                -           +3.476      +3.743
hold into the SRAM pins, fast                 -           +0.383      +0.443
hold, everything, fast                        -           +0.092      +0.090
============================================  ==========  ==========  ==========

Only the read path was read at 9.433 ns here. On A0's layout, the paths
into the SRAM pins and the tag unit's path lose most to sign-off's
extraction against the flow's, 0.44 and 0.39 ns, since they drive long wires
from small cells; the read path loses 0.06 ns. The tag unit's loss is the
cause that run ``g125-1`` met at sign-off.

Against the other extraction
----------------------------

Six of the seven figures agree to their last digit. Both runs apply the
same derates, uncertainty and pessimism removal (the read path shows
0.280 ns of uncertainty and 0.056 ns of pessimism removed). The crossings
differ, and the SRAM hold figure needs a note:

* Crossings, +3.176 / +1.743 here against +3.21 / +1.78. The worst
  crossing ends at a clock-gate enable, with the gate's setup time of
  0.189 ns. The worst crossing into a flip-flop,
  ``u_regs.drop_head_q[11]``, reads +3.207 ns at 9.433 ns, which is the
  other extraction's figure. Of the 737 ``clk_ring`` to ``clk_core``
  endpoints, 48 are gate enables. The bound ignores clock latency and
  carries no uncertainty, so neither derates nor pessimism removal explain
  the 0.031 ns::

     9.433    9.433   max_delay
    -0.189    9.244   library setup time
              9.244   data required time
    ...
              3.176   slack (MET)

* SRAM hold, +0.874 ns at the slow corner as stated, but the library's
  hold time on that pin is 0.896 ns at its 0.18 ns slew, not 1.0 ns. The
  slow corner is not the hold corner, though. At the fast corner the SRAM
  pins keep +0.371 ns on A0 (hold time 0.338 ns), and that is the figure
  to budget with::

     0.481    0.481   clock network delay (propagated)
     0.050    0.531   clock uncertainty
    -0.023    0.509   clock reconvergence pessimism
     0.338    0.847   library hold time
    ...
              0.371   slack (MET)

Checks that the script fails
----------------------------

Each of these bad inputs was run once and stopped the script. A SPEF
named that does not exist::

  FAIL: CLASS_SPEF names no file: /var/cache/harq/budget/scratch/none.spef

A0's slow SPEF with its first three nets taken out, through ``make``,
which exits 2::

  no parasitics on _00033_
  no parasitics on _00034_
  no parasitics on _00035_
  path_classes: loaded nets without parasitics 3, unloaded 1023
  FAIL: 3 loaded nets have no parasitics in /var/cache/harq/budget/scratch/badspef/final_slow.spef
  path classes at the slow corner failed, log in /var/cache/harq/budget/scratch/bad2_slow.log

A copy of the constraints with ``set_false_path -from clk_ring -to
clk_core`` added::

  FAIL: class 'crossing clk_ring to clk_core' selects no path

``make path-classes`` also refuses a ``CLASS_OUT`` without ``%``, so the
two corners cannot write the same report. On the three real views, 1,023
nets have no parasitics, and none of them has a load.

What was not checked
--------------------

The figures are the timer's on the flow's own SPEFs. The sign-off times
the slow corner with 12% more wire capacitance, so it reads setup lower
(A0's setup slack is +0.740 ns in the sign-off against +0.796 ns here). No
class was timed in the sign-off at 8.0 ns. Paths from the input ports
depend on the register that the constraints take as the reference of their
input delays. The flow's own timing takes
``u_steer_out.out_pos_q[0]`` and reads the worst hold of A0 (from
``llr_data[12]``) as +0.219 / +0.069 ns, where this script reads +0.260 /
+0.090 ns on the same path. The shift mode was not timed.
