sram-power-1: the SRAMs' power counted from the workload's accesses
===================================================================

Working tree on 08572b0, on the routed netlists and sign-off run folders of run ``release-7``
(commit 5aa7a6b, release 1.4). No layout was built. Each configuration was counted with::

  make sram-power CONFIG=<config> SRAM_FLOW_DIR=<release-7 flow folder> \
    SIGNOFF_RUN_DIR=<release-7 sign-off folder> SRAM_CHECKOUT=<release-7 checkout> \
    SRAM_COUNT_DIR=... SRAM_REPORT_DIR=... THREADS=3

and the hand-off's IR drop was run again at the counted power with ``make ir-drop-counted`` on
A0, ``lp``, the compact derivative and the grade, with the hand-off's own ``func`` SDC.

Cause
-----

Sign-off prices each clock arc of an SRAM port by the state of its three enables and weighs each
state by the product of the enables' duties, as if they were independent. The bank wrapper drives
``A_MEN`` and ``A_WEN`` from ``write_enable`` and ``B_MEN`` and ``B_REN`` from ``read_enable``, so a
write on 26.5% of the cycles is weighed at 0.265² = 0.070 and a read on 28.4% at 0.081. The
macro's typical Liberty gives 58.92 pJ for a write edge (``A_MEN & A_WEN & !A_REN``), 48.27 pJ for
a read edge (``B_MEN & !B_WEN & B_REN``), nothing for a falling edge and 637.8 nW of leakage.

The timer's formula rebuilds sign-off's rows exactly: every internal power group of bank 0's
macro, priced from sign-off's ``activity.tcl`` with the duties multiplied, gives 0.909187 mW
against the 0.909187 mW of its row in ``power/instances.tsv``. The clock arcs are 0.870 mW of
that, and the other pins (mostly ``A_DIN``) 0.039 mW.

The count
---------

``tests/sram_count/sram_access_counter.sv`` is bound into every macro and counts the rising and
falling clock edges of each port in each state of ``{MEN, WEN, REN}``. The workload test runs on
the configuration's ``final.v`` with the cell models from the typical Liberty, in Verilator 5.046
with sign-off's options and ``+verilator+seed+1``, and gives exactly sign-off's lines on all ten
configurations::

  DONE test workload at 228.4 us
  RESULT 21547 output beats, 172376 values and 68 ring answers checked, 0 errors

(192.1 us and 20,933 beats on the grade and its revisions at 8.0 ns). The simulator of the flow
could not reproduce that workload, see ``tools/README.rst``. The counts are the same in every
configuration of one clock period, bank by bank and state by state.

A macro's counted power is the counted edges of each state times the Liberty's energy over the
counted time, plus the Liberty's leakage, plus the rest of sign-off's row (its internal power less
the clock arcs rebuilt from its duties, and its switching). The rest is 0.339 mW for the eight
macros of A0 and is left as sign-off prices it.

Results
-------

=============  =============  =============  =============  ==================
configuration  sign-off, mW   SRAM rows, mW  SRAMs counted  total with counted
=============  =============  =============  =============  ==================
a0             35.840         7.623          25.774         53.991
eco1           35.845         7.623          25.774         53.996
a1             35.879         7.623          25.774         54.029
compact        36.326         7.624          25.775         54.476
compact_eco1   36.330         7.624          25.775         54.481
compact_a1     36.367         7.624          25.775         54.518
g125           42.013         8.834          30.139         63.319
g125_eco1      42.018         8.834          30.139         63.323
g125_a1        42.061         8.834          30.139         63.366
lp             33.674         7.619          25.770         51.825
=============  =============  =============  =============  ==================

A0 by bank, with the rate of active edges over rising edges (24,213 of them) beside the weight
that sign-off's duties give the same states:

====  ==========  ===============  ==========  ===============  ============  =============
bank  write rate  sign-off weight  read rate   sign-off weight  counted, mW   sign-off, mW
====  ==========  ===============  ==========  ===============  ============  =============
0     0.2651      0.0703           0.2838      0.0806           3.151         0.912
1     0.2827      0.0799           0.2990      0.0894           3.338         1.019
2     0.2659      0.0707           0.2848      0.0811           3.163         0.921
3     0.2829      0.0800           0.2991      0.0895           3.340         1.020
4     0.2620      0.0686           0.2803      0.0786           3.113         0.892
5     0.2799      0.0783           0.2955      0.0873           3.302         0.997
6     0.2599      0.0676           0.2777      0.0771           3.089         0.880
7     0.2777      0.0771           0.2931      0.0859           3.277         0.983
====  ==========  ===============  ==========  ===============  ============  =============

Each counted rate is within 0.0001 of sign-off's duty of the port's ``MEN``, so the activity is
the same and only the pricing differs. ``lp`` saves 2.166 mW on both totals, 6.0% of
sign-off's 35.840 mW and 4.0% of the counted 53.991 mW.

IR drop at the counted power
----------------------------

The hand-off's IR check read sign-off's activity on every pin, the extraction through a SPEF, and
set each macro's ``A_WEN`` and ``B_REN`` duties (0.979 to 0.982) so that the timer prices the macro
at its counted power. Every macro was priced within 0.0001 mW of its count.

==============  ================  ==========  ==========  ==========================
configuration   design power, mW  VDD drop    VSS drop    hand-off: power, VDD, VSS
==============  ================  ==========  ==========  ==========================
a0              53.815            0.17%       0.14%       62.4 mW, 0.26%, 0.27%
lp              51.676            0.14%       0.16%       56.1 mW, 0.25%, 0.21%
compact         54.314            0.15%       0.14%       61.4 mW, 0.26%, 0.27%
g125            63.228            0.19%       0.19%       67.7 mW, 0.31%, 0.31%
==============  ================  ==========  ==========  ==========================

Every rail stays far below 3%. The hand-off's own report prices the timer's default activity,
which reads more power and more drop than the counted SRAMs with sign-off's activity.

Failures seen
-------------

``make sram-power-selftest`` refused all 18 edited copies of A0's inputs in
``tests/cases/sram_power_edits.txt`` and passed the unedited copy, for example::

  case macro_not_counted (counts drop_instance): FAIL: no count for u_bank_3.u_sram_bank.u_sram of the netlist
  case other_workload (run_log replace): FAIL: the count ran another workload than sign-off: 228.4 us and 21547 beats against 228.4 us and 21508 beats
  case clock_group_removed (liberty replace): FAIL: u_bank_0.u_sram_bank.u_sram port B: the count has state 101 on rise edges, the Liberty does not price it

The IR check at the counted power failed on a table without bank 3::

  FAIL: the table counts 7 macros, the layout has 8

Times
-----

A count took 133 to 194 s on 3 threads, nearly all of it the bench's build (the workload runs in
1.2 s), and the check itself half a second. The self-test took 7 s and each IR run 230 to 246 s.

The count of A0 was repeated after the bind line became one written for each configuration's
macro (``bind.sv`` in the count's folder), so that the derivative with 512-word SRAMs is counted
too: 53.991 mW again.

Unchecked
---------

The rest of each macro's row keeps sign-off's pricing, which for the data and mask pins also
weighs states by a product of duties. It is 0.04 mW a macro. The counter was not run in
``make signoff``, since this run did not run the sign-off.
