lp-3: the low-power layout
==========================

Commit 58b2403, with the final timing of commit e4a7854, at four threads::

  make POWER=lp route
  make POWER=lp power-estimate POWER_STAGE=10_tree_repair
  make POWER=lp power-estimate POWER_STAGE=final

The layout is the one that run ``signoff-lp-1`` signed off (DEF hash
effe8301f2d0, GDS hash 57fdf7b0f99d by ``scripts/layout_hash.py``). From
synthesis to GDS it takes about a minute and a half.

Settings against A0
-------------------

``POWER=lp`` changes only these: clock gates on enable words of eight bits
or more in synthesis (27 gates on 198 bits), A0's pin table, a tree of two-
to eight-fold buffers and inverters whose leaves aim at 180 ps at the slow
corner, the check of the tree stage at 130 ps of clock-pin slew at the
typical corner, the SRAM clock pins on a branch of their own from the clock
port with the lead floors, and hold repair with delay cells alone. Margins,
density, adjustments and every other setting are A0's.

Tree
----

From ``reports/tree_record.txt`` and the tree builder's log, at placement:

===========================  =====================  ========================
figure                       A0 (``route-8``)       ``lp-3``
===========================  =====================  ========================
``clk_core`` buffers         875 (715 leaves)       914 (699 leaves), and
                                                    17 SRAM clock buffers
path depth                   7 to 8                 7 to 9
sinks a leaf buffer          6.4                    6.6
tree wire (estimate)         112.5 mm               110.4 mm
latency at slow              1.657 to 1.786 ns      1.655 to 1.775 ns
skew (tree builder)          129 ps                 121 ps
largest slew at a sink       103.4 ps (slow)        179.3 ps slow,
                                                    119.1 ps typical,
                                                    79.7 ps fast
registers' mean, slow        1.738 ns               1.718 ns
registers' mean, fast        -                      0.773 ns
SRAM lead, slow              0.42 to 0.60 ns        0.824 to 1.017 ns
                                                    (mean 0.926)
SRAM lead, fast              -                      0.318 to 0.451 ns
hold into the SRAMs          -                      +0.303 ns slow,
                                                    +0.078 ns fast
===========================  =====================  ========================

The record's means count the clock gates' clock pins with the registers';
by level the leaves are 341 ``inv_2`` at level 9 and 147 ``buf_2`` with
152 ``inv_2`` at level 8, and the tree holds no sixteen-fold cell. The
SRAM branch is level 1 to 3 of the record (a ``buf_8`` on the port's net,
eight ``buf_8`` trunks and eight ``buf_4`` beside the SRAMs). Routed, the clocks report reads the registers' mean
at 1.730 ns (skew 0.195 ns) at slow and 0.778 ns (0.108 ns) at fast, and
the SRAM lead at 1.053 ns at slow and 0.469 ns at fast.

Repair, hold cells and timing
-----------------------------

============================  ==================  ==================
cells (routed)                A0                  ``lp-3``
============================  ==================  ==================
slew buffers                  2,538               2,361
fanout buffers                1,009               932
rebuffers                     1,299               1,510
output buffers                209                 209
max_cap buffers               232                 225
hold buffers                  307                 3
hold delay cells              659                 459
============================  ==================  ==================

============================  ==========  ==========
stage                         setup       hold
============================  ==========  ==========
placement, before the tree    +0.62 ns    -0.51 ns
tree repair                   +1.06 ns    +0.10 ns
global route                  +1.37 ns    +0.10 ns
final, flow (slow; fast)      +1.241 ns   +0.105 ns
sign-off (slow; fast)         +1.268 ns   +0.100 ns
============================  ==========  ==========

Global routing ended with no overflow (3,012 tracks over on the first
routes, 2 after the third round, none at the end; the tightest area at 97%
of what detailed routing can fill). Detailed routing left no violation.

Power
-----

The flow's estimate reads 33.206 mW at the tree stage and 33.278 mW on the
routed layout, sign-off 33.674 mW. By class, sign-off against A0 (run
``release-6``), mW:

====================  ======  ======  =======
class                 A0      lp-3    change
====================  ======  ======  =======
functional flops      14.462  13.913  -0.549
SRAMs                 7.623   7.619   -0.004
clock tree buffers    5.319   3.932   -1.387
SRAM clock buffers    0.218   0.262   +0.043
clock gates           0.280   0.327   +0.046
logic                 4.727   4.725   -0.002
repair buffers        2.179   1.993   -0.187
port buffers          0.053   0.055   +0.002
hold cells            0.245   0.127   -0.118
spare flops           0.734   0.721   -0.013
total                 35.840  33.674  -2.166
====================  ======  ======  =======

The clock tree's saving is in the leaves: ungated 2.863 to 2.065 mW,
behind clock gates 1.076 to 0.642 mW; the upper levels went from 1.301 to
1.158 mW.
