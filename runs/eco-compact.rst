ECO1 and A1 on the compact derivative
=====================================

Runs ``eco-compact-1`` and ``eco-compact-2`` applied the ECO1 and A1 stages,
unchanged in their search for objects, to the routed database of run
``compact-3``, in ``build/compact/eco1`` and ``build/compact/a1`` (``make
OUTLINE=compact eco1 a1``); the released ECO1 and A1 folders were not
touched. ``make compact-eco`` then ran both equivalence proofs and both layer
comparisons against the compact GDS.

eco-compact-1: ECO1 stopped at the fanout limit
-----------------------------------------------

ECO1 found its registers and spares (clusters 81 and 82 of the compact
layout), then stopped::

  spare spare_81_nor2_1 (sg13g2_nor2_1) for first nor lost_first at 217.0 561.3
  spare spare_82_inv_1 (sg13g2_inv_1) for fresh at 306.5 561.3
  spare spare_82_nand2_1 (sg13g2_nand2_1) for copy of _19977_ on fresh at 308.2 561.3
  Error: eco_change1.tcl, 100 net net3157 has 9 loads, over the limit of 8

The spare copy of ``_19977_`` reads the gate's other input, the header strobe.
In A0 the strobe's net had room for one more load; on the compact database the
placer's repair had built its buffer tree otherwise, and the net that fed
``_19977_`` already drove eight pins.

Cause and fix: the stage joined a spare's input to the very net of the gate
that it copies. It now takes, for a net at the limit, the net of the same
buffer tree (from the source down through buffers, so every net carries the
same value) that has room and whose driver lies nearest the spare (commit
7406444). The A0 layouts never reach the new branch: after the change, ``make
a1`` rebuilt ECO1 and A1 on the release 1.0 A0 database, and ``layout_hash.py
check runs/release-1.layouts`` found all six files (each DEF and GDS of A0,
ECO1 and A1) equal to release 1.0.

eco-compact-2: both stages pass
-------------------------------

::

  net net3157 is at the fanout limit; _00679_ carries its value, 52.1 um away
  ECO1: 3 spares, 9 nets rerouted   (router markers 0, antenna violations 0)
  A1: 51 spares, 115 nets rerouted  (router markers 0, antenna violations 0)

A1 took eight spare flops for the banks' clamp registers and led two long
flag nets through spare buffers (468 and 836 um). Against the released
revisions on A0, ECO1 used the same number of spares and rerouted the same
number of nets (3 and 9), and A1 the same 51 spares with 115 nets rerouted
against 132.

Timing of each stage, from the ECO timing script (one extraction a corner,
capacitance 12% up at slow and down at fast):

=====  ======  ===================  ===================
mode   corner  ECO1 setup / hold    A1 setup / hold
=====  ======  ===================  ===================
func   slow    +0.892 / +0.273      +0.892 / +0.274
func   typ     +3.600 / +0.159      +3.586 / +0.158
func   fast    +4.287 / +0.075      +4.287 / +0.075
shift  slow    +2.787 / +0.273      +2.787 / +0.274
shift  typ     +5.439 / +0.158      +5.438 / +0.158
shift  fast    +6.890 / +0.075      +6.890 / +0.075
=====  ======  ===================  ===================

Equivalence: the equivalence checker proved each netlist equal to the
synthesis of its patched sources (equivalent, exit status 0, register by register, with
``scan_en`` and ``scan_mode`` held at 0), and the proof's renamed registers
equal the stage's map (ECO1: 0 of 0; A1: 8 of 8).

Layer comparison against the compact GDS (``build/compact/compare``)::

  ECO1: 34 layers compared, 8 differ, in 41.9 s
        Metal2 10.181 um2, Via1 0.108, Via2 0.975, Metal3 28.694, Via3 0.614,
        Metal4 51.612, Via4 0.469, Metal5 48.622
  compare_layers: PASS, only Metal1 to Metal5 and Via1 to Via4 differ
  A1:   34 layers compared, 8 differ, in 43.4 s
        Metal2 166.408 um2, Via1 3.497, Via2 11.913, Metal3 708.761, Via3 6.787,
        Metal4 488.261, Via4 5.487, Metal5 869.890
  compare_layers: PASS, only Metal1 to Metal5 and Via1 to Via4 differ

Not done: the whole sign-off of the compact ECO revisions, which this job
leaves out; the own checks (spares, scan shift, four-state reset) were not run
on them either.
