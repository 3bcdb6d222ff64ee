m512-eco-1: ECO1 and A1 on the derivative with 512-word SRAMs
==============================================================

Working tree of commit 1d91465, on the routed layout of run ``m512-1``, at eight threads::

  make m512-eco THREADS=8
  make MEMORY=m512 THREADS=8 spare-map-m512 spare-map-m512_eco1 spare-map-m512_a1

The first command lays out ECO1 on m512's routed database (``build/m512/eco1``) and A1 on ECO1's
(``build/m512/a1``). It proves each against the synthesis of its patched sources, with the clock
gates read as enables as on ``lp``, compares each GDS with m512's, and runs the design file
check's self-test. It took 4 min 38 s. The spare maps took 17 s. m512 has no released layout
yet, so ECO1 started from ``layout-m512``, whose stamps matched at eight threads and which
rebuilt nothing.

The ECO scripts ran on m512 unchanged. They find every object by net and register name and
never name a macro, so the two halves of a bank made no difference. The layouts of
A0's, the compact derivative's, g125's and lp's revisions were therefore not rebuilt.

Design files
------------

The m512 revisions' ``design.json`` is ``design_m512.json`` with the changes' patches applied and
its paths moved into the revision's folder. ``scripts/check_revision_design.py`` holds every
revision's file against its base's design file, and the sources stage stops when it fails. The
revision must list the base's files in their order inside its own folder, name the base's bank
wrapper alone, and name the base's macro. The check passed on both m512 revisions, which name
``rtl/m512/harq_sram_bank.sv``. It also passed, read only, on the existing design files of A0's,
the compact derivative's, g125's and lp's revisions, which name ``rtl/harq_sram_bank.sv``.

``make revision-design-selftest`` edits copies of m512 ECO1's file as
``tests/cases/revision_design_edits.txt`` lists, and the check refused all seven of them. For
example, with A0's wrapper put in::

  case a0_wrapper: status 1, ok
      FAIL: build/m512/eco1/design_cases/a0_wrapper.json names the bank wrapper
      build/m512/eco1/src/rtl/harq_sram_bank.sv, not build/m512/eco1/src/rtl/m512/harq_sram_bank.sv alone
  revision-design-selftest: PASS, 7 cases refused

The other cases add A0's wrapper beside the derivative's, drop the wrapper, point it at the
working copy's ``rtl/m512``, put in A0's macro, drop another file and truncate the JSON.

Results
-------

====================================  ====================  ====================
figure                                ECO1                  A1
====================================  ====================  ====================
spares taken by the stage             2 (``nor2_1``,        57 (8 flops, 21
                                      ``inv_1``)            ``nor2_1``, 9
                                                            ``inv_1``, 8
                                                            ``a21oi_1``, 3
                                                            ``nand2_1``, 8
                                                            ``buf_1``)
nets rerouted                         6                     127
router markers, antenna faults        0, 0                  0, 0
equivalence with patched sources      EQUIVALENT,           EQUIVALENT,
                                      0 renamed registers   8 renamed registers
                                                            as the map
layers against m512's GDS             Metal2 to 5,          Metal2 to 5,
                                      Via1 to 4             Via1 to 4
setup, slow (stage's timing)          +0.244 ns             +0.243 ns
hold, fast (stage's timing)           +0.066 ns             +0.065 ns
worst new path, slow                  +6.52 ns              +1.73 ns
                                      (``eco1_fresh``)      (bank 6 clamp,
                                                            ``spare_19_nor2_1``)
least hold of new nets, fast          +0.399 ns             +0.262 ns
====================================  ====================  ====================

The spare maps count 1364 spare cells in 217 clusters on all three layouts, with 0, 2 and 59
used (``doc/spare_map_m512.rst``, ``doc/spare_map_m512_eco1.rst``, ``doc/spare_map_m512_a1.rst``).

A1 needs six more spare buffers than on ``lp``, because the larger die stretches the flag tree
and the scan nets of three saturation flops past 350 um. ``a1_flags_1_0`` spans 1235 um and
runs through two ``buf_1``. The longest routed new net is ``a1_flags_0_3_repeater0`` (1164 um),
which keeps +5.15 ns. The worst new path runs from
``u_bank_6.forward_middle_q`` through the byte 2 saturating adder and ``spare_19_nor2_1`` and
``spare_19_a21oi_1`` into ``spare_19_sdfrbpq_1/D`` (``u_bank_6.saturation_q``)::

  Endpoint                               Delay   Delay   Slack
  spare_19_sdfrbpq_1/D (sg13g2_sdfrbpq_1)   11.18    9.44    1.73 (MET)
  spare_120_sdfrbpq_1/D (sg13g2_sdfrbpq_1)   11.05    9.26    1.79 (MET)

The setup and hold figures come from the stage's own timing (``flow/eco_timing.tcl``), which
raises the extracted capacitance by 12% at the slow corner. The same script on m512's own
database gives +0.244 ns setup at slow and +0.066 ns hold at fast, so neither change moved the
worst paths. That path runs from ``u_input.beat_position_q[9]`` to ``u_steer_in.select_q``. The
base's final timing reads +0.784 ns at slow from the nominal extraction.

The layer comparison lists 34 layers, and 8 differ, all within the allowed set. The largest
differences are 213.8 um² of Metal5 for ECO1 and 1234.6 um² of Metal3 for A1::

  compare_layers: PASS, only Metal1 to Metal5 and Via1 to Via4 differ

The revisions are not signed off and have no hand-off views. The bench was not run on their
patched sources, and no sign-off configuration names them.
