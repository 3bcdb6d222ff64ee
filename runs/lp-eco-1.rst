lp-eco-1: ECO1 and A1 on the low-power layout
=============================================

Commit e4a7854, on the layout of run ``lp-3``, at four threads::

  make lp-eco

The target lays out ECO1 on ``lp``'s routed database (``build/lp/eco1``)
and A1 on ECO1's (``build/lp/a1``), proves each against the synthesis of its
patched sources, and compares each GDS with ``lp``'s. It took 4 minutes.

Two faults of the stages showed on ``lp`` and were mended first:

- ECO1 stopped with ``first does not reach the data input of
  u_input.context_fresh_q$_DFFE_PP0P_``. In ``lp`` the fresh register's
  enable went into a clock gate, so no gate of its own cone reads
  ``first``, which reaches its D pin straight. The stage now takes the D pin
  in that case (review row L6). A0's ECO1 and A1 rebuild to their release
  hashes with the change.
- The A1 proof ended INCONCLUSIVE (unmatched-registers), with the added
  clock gates compared as cells though every gate and register pairs by
  name. The proofs of ``lp``'s revisions read the gates as the enables that
  they stand for, and end EQUIVALENT (review row L7).

Results
-------

====================================  ====================  ====================
figure                                ECO1                  A1
====================================  ====================  ====================
spares taken by the stage             2 (``nor2_1``,        51 (8 flops, 21
                                      ``inv_1``)            ``nor2_1``, 9
                                                            ``inv_1``, 8
                                                            ``a21oi_1``, 3
                                                            ``nand2_1``, 2
                                                            ``buf_1``)
nets rerouted                         6                     121
router markers, antenna faults        0, 0                  0, 0
equivalence with patched sources      EQUIVALENT,           EQUIVALENT,
                                      0 renamed registers   8 renamed registers
                                                            as the map
layers against ``lp``'s GDS           Metal2 to 5,          Metal2 to 5,
                                      Via1 to 4             Via1 to 4
setup, slow (flow)                    +1.231 ns             +1.237 ns
hold, fast (flow)                     +0.101 ns             +0.101 ns
worst new path, slow                  +7.549 ns             +2.062 ns
                                      (``eco1_fresh``)      (bank 5 clamp,
                                                            ``spare_23_nor2_1``,
                                                            100 um)
least hold of new nets, fast          -                     +0.265 ns
====================================  ====================  ====================

The longest new net is the flag tree's ``a1_flags_1_0`` (929 um), led
through a spare ``buf_1`` and keeping +5.22 ns. The revisions are not signed
off in this release, and have no hand-off views.
