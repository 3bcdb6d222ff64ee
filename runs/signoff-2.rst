Second full sign-off and the slew margin
========================================

Run ``signoff-2`` was the whole sign-off with ``--record`` on the layout of
run ``route-5`` (commit 893fb44). It was stopped during the DRC deck's extra
rules, after every other check had run, because ``electrical`` had failed
and the layout had to change::

  FAIL  electrical   17 of 19 items passed, 133 s
          fail slew/func/slow_1p08V_125C: 7 pins over; worst _25534_/C 2.711 ns (at most 2.507), _25926_/B 2.711 ns (at most 2.507)
          fail slew/shift/slow_1p08V_125C: 7 pins over; worst _25534_/C 2.711 ns (at most 2.507), _25926_/B 2.711 ns (at most 2.507)

The 25 checks that had finished passed, ``slack`` (39 of 39) and ``lvs``
among them.

Diagnosis
---------

The seven pins are the loads of one ``sg13g2_xnor2_1`` at x = 1821 um whose
loads sit at x = 1090 um, 730 um away, in the lane-position logic that feeds
``u_steer_in.bank_q[6]``. The flow's repair saw the net within the Liberty
limit, but the sign-off times the slow corner with the maximum RC, 12% more
wire capacitance than the flow's nominal extraction.

Fix
---

``repair_design`` now runs with 20% slew and load margin in every stage. That
repair moved the ring reset synchronizer's reset pin from the port buffer's
output back onto the ``rst_ring_n`` port net, which the port-buffer rule
fails. The detailed placement stage now hangs every load of an input port
behind the port's buffer (spares and scan stitching had joined ``scan_en``
and ``scan_mode`` at the port) and keeps the port nets from further change.
On the rebuilt layout (run ``route-6``)::

  PASS  electrical   19 of 19 items passed, 108 s
  PASS  slack        39 of 39 items passed, 108 s
  figures: period_ns=9.433 setup_slack_ns=0.79654 hold_slack_ns=0.097888

=============================  ===========  ===========
figure                         route-5      route-6
=============================  ===========  ===========
sign-off setup slack, slow     +0.59 ns     +0.80 ns
sign-off hold slack            +0.008 ns    +0.098 ns
slew over the limit            7 pins       0
flow setup WNS, func slow      +0.924 ns    +0.873 ns
flow hold WNS, func fast       +0.091 ns    +0.098 ns
=============================  ===========  ===========

(The route-5 sign-off slack figures are those of ``signoff-1`` on route-2,
which had the same repair; ``signoff-2`` was stopped before writing its
figures.)
