Stand-alone hand-off SDC
========================

Run ``handoff-sdc`` built the hand-off folders of A0, ECO1 and A1 with
``make handoff`` at four threads, into a scratch ``HANDOFF_ROOT``, twice:

- on the routed database of run ``route-7``, the one that ``signoff-4``
  signed off, and on the ECO1 and A1 databases that ``make eco1`` and
  ``make a1`` had written from it (A0 on commit 90c3cb8, ECO1 and A1 with the
  typical corner of commit 963182e; the hand-off scripts are the same)
- on commit 6c592a2, on the A0, ECO1 and A1 databases that the flow and the
  ECO stages had since written again from later commits

Cause and fix
-------------

The functional SDC that ``make handoff`` wrote was ``constraints/func.sdc``
with ``constraints/common.sdc`` inlined. It still sourced the sign-off's clock
arrival helper and took the port budgets' ``-reference_pin`` from its
procedure, so it could not be read where that helper is missing. The shift
SDC has the same two lines.

Each mode's SDC is now read in one timing session of the routed block with the
slow, typical and fast corners and their SPEFs loaded, so that the helper picks
the register nearest the mean arrival at all three corners on the routed
wires. The timer then writes the constraints as it holds them, and the script
drops the writer's header and the library name of the port driver. The result
has no ``source`` line and no procedure, and every budget is a plain
``set_input_delay`` or ``set_output_delay`` with ``-reference_pin``::

  set_input_delay 3.4000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_bank_1.request_value_q[18]$_DFF_PP0_/CLK}] [get_ports {llr_data[0]}]

On ``route-7`` the reference registers are these:

========  ================================================  ==============
clock     reference pin                                     off the mean
========  ================================================  ==============
clk_core  ``u_bank_1.request_value_q[18]$_DFF_PP0_/CLK``    0.3 ps at most
clk_ring  ``u_ring_node.answer_addr_q[5]$_DFFE_PP0P_/CLK``  0.4 ps at most
========  ================================================  ==============

Every other database has pins of its own, at most 1.7 ps off the mean at any
corner.

The extraction now runs once and the three SPEFs differ only in ``C_UNIT``.
Against the earlier extraction per corner, one net's values differ in the
sixth digit at the typical and fast corners. The three Liberty views of A0 are
identical, byte for byte, to those of the earlier hand-off.

Check
-----

``scripts/check_handoff_sdc.tcl`` runs in ``sta`` with only the kit's Liberty
of one corner, ``final.v`` and the flow's SPEF of that corner. Every file was
read without a warning. On ``route-7`` the worst slacks (ns) are these:

=====  ======  ============  =============  ===========  ============
mode   corner  setup, flow   setup, alone   hold, flow   hold, alone
=====  ======  ============  =============  ===========  ============
func   slow    0.843         0.843          0.285        0.317
func   fast    3.917         3.947          0.094        0.097
shift  slow    2.424         2.424          0.285        0.317
shift  fast    6.570         6.570          0.094        0.097
=====  ======  ============  =============  ===========  ============

The largest difference of each revision, against the limit of 0.094 ns:

========  ================  ==================  ========================
revision  first run         second run          where
========  ================  ==================  ========================
A0        +0.032            +0.066              hold at slow, then func
                                                setup at fast
ECO1      +0.088            +0.064              func setup, typical then
                                                fast
A1        +0.089            +0.068              func setup, typical then
                                                fast
========  ================  ==================  ========================

Two things make up the differences, and neither is in the SDC. First, the
flow's final timing reads the SDC before the SPEF, so the helper there picks
its reference register on unwired clock arrivals, a different one at each
corner (on ``route-7``, ``u_table.g_entry[37].entry_q[0]`` at slow and
``u_input.beat_base_q[0]`` at fast for ``clk_core``, and the spare flop
``spare_278_sdfrbpq_1`` for ``clk_ring``). With those pins put into the
stand-alone SDC, every ``route-7`` figure matches the flow's to the
picosecond but func fast setup. Second, the layout tool times the clock path
to a reference pin with the early derate and credits the shared part of the
tree, and the open timers do not. That leaves 0.027 ns on the fast setup of
``route-7`` and 0.058 ns on the typical setup of the first ECO1, both on paths
to ``out_*``. ``openroad`` gave the same figures as ``sta``.

The check failed, as it should, on these inputs:

- the A0 SDC with every ``llr_*`` hold budget at -0.15 ns instead of 0: hold
  at fast 0.146 ns below the flow's, and ``make handoff-a0`` stopped on the
  same SDC at slow (0.112 ns below)
- one ``set_load`` on a port that does not exist (``Warning 366``)
- the old inlined SDC, on its ``source`` and ``at_mean_arrival`` lines
- a missing final-timing log, and the log of the other mode
- a copy of the ECO1 database whose typical timing log was older than
  ``final.odb``, and the same copy without ``final_typ.spef``
- the ``route-7`` database itself, whose final-timing logs and SPEFs are
  older than ``final.odb`` (a later ``make handoff`` wrote it again with the
  same content, ``signoff-4``), so that ``make handoff-a0`` on it now asks
  for the timing to be run again
- A1 while the ECO stages were laying it out again (no ``final.v``)

Other reports
-------------

The IR-drop report gives 0.32% on VDD and 0.31% on VSS for ``route-7``, and
0.26% and 0.27% for the second run's layouts. This is the project's own check
with the timer's default activity (63 mW on the first A1), and it reads higher than the
sign-off's 0.20% on the workload (36.9 mW). On ``route-7`` the views' own
sessions report, at the slow, typical and fast corners, setup 0.777, 3.136
and 4.051 ns and hold 0.236, 0.140 and 0.075 ns, with the corner SPEFs and no
port driver.

Not checked
-----------

- A0's typical corner is not compared, since the flow times A0 at slow and
  fast only.
- The first ECO1 and A1 came within 0.006 ns of the limit at the typical
  corner. Reading the SDC after the SPEF in the flow's final timing, as the
  sign-off does, would remove the first part of the difference.
- The sign-off's own SDC checks were not run on the stand-alone files.
