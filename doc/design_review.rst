Design review
=============

The plan of the combiner was reviewed before design work by readers who had no
part in it and had only the requirements and the plan. Each worked concrete
cases through it and reported the faults that it could show. The plan was then
fixed. A second reading of the plan, against the requirements, found three
more cases (C1 to C3). The model checking of the ring protocol and of the
combine pipeline added its own findings (M rows), the closure of revision A0
found more (P rows), and so did the verification of revision A1 (E rows),
the compact derivative (D rows), a reading of release 1.1 and the plan of
the 125 MHz speed grade (G rows), and the second stepping of both derivatives
(S rows), the low-power layout (L rows) and the derivative with 512-word SRAMs
(B rows). This table keeps the result, with the test or run that covers each
row.

Severity is high where the decoder would get wrong values with no error, medium
where the fault needs an unusual sequence or only weakens a later revision, and
low where it costs margin only.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - N_EP 48 (L = 144), ``first`` = 1, start 0, 36 beats: beats 18 to 35
       reach positions 0 to 143 again and overwrite the first copy, so the
       repetition gain is lost. A start of 100 with 200 values fails the same
       way.
     - high
     - The overwrite select is ``fresh`` and 8b < L: only the first pass
       overwrites, and repetitions add (specification, Combining).
     - bench run ``test=repeat``: fresh bursts with repetition of two and
       three, full and partial wrap, every block size
   * - R2
     - N_EP 480: packet P0 is combined, then P1's first subpacket (start 0,
       960 values) overwrites 0 to 959. A fill pass would output P0's W parity
       as P1's, and P1's second subpacket from 960 would add to P0's values.
       After reset the SRAM's power-up contents leak the same way.
     - high
     - A fresh fill burst writes zero and outputs zero, and its beats forward
       as writers. The deviation from "fill beats only read" is stated with
       its reason (specification, Combining).
     - bench run ``test=packets``: two packets on one channel, first
       subpacket, fresh fill, second subpacket; the same right after reset
   * - R3
     - Beat n writes word 240 (bank 0) at stage 7. An idle cycle and a fill
       header later, fill beat n+3 reads word 240 at the same edge. The SRAM
       has no conflict handling, so the read is undefined and the write may be
       disturbed.
     - medium
     - The bank drops its read when the write of the beat three cycles ahead
       hits the same row at that edge, and takes the word from forwarding. The
       bench's SRAM model stops with an error on a read and write of one
       address at one edge.
     - bench run ``test=forward``: data, idle, header, fill at distances 1 to
       4 for every bank; the SRAM model's error seen on a scratch copy without
       the read drop
   * - R4
     - The A1 sticky flag as an OR tree of raw overflow nets: idle byte units
       see stale operands, a power-up 0x80 sets it with no combine, -100 + -28
       = -128 does not overflow eight bits but is clamped, and an unbuffered OR
       tree across 2.7 mm does not close in one cycle.
     - medium
     - Each ``harq_combine`` keeps a clamp net qualified by the byte being
       added and written, the -128 case included. The revision registers each
       bank's OR beside the bank and ORs the eight bits one cycle later, with
       spare buffers on the long routes.
     - A0: the 32 kept clamp nets and the holding flop are in the routed
       netlist of run ``route-2``, each net driven. A1: bench run
       ``test=arith``, a clamp in each of the 32 byte units (+128 and the
       -128 sum), none from sums of +127 and -127, overwrites, fill passes
       or idle byte units; the bank registers and the long routes by the A1
       sign-off's timing
   * - R5
     - The 48-bit last header needs two 32-bit ring reads at least about
       220 ns apart. Bursts as short as 7 cycles replace the header in between,
       so the two words can come from different headers.
     - medium
     - Reading the low word latches the high word of the same header. The
       first header discarded after the last ``LAST_DROP_LO`` read is held
       until it is read.
     - bench run ``test=ring``: wide register reads during bursts of 6 data
       beats
   * - R6
     - Spares at 60 um cover at most about 7,200 um² of rows per site, and a
       site of all kinds is about 120 um². Over the 2.85 mm² outside the
       macros that is 8% to 13% of cell area, not 2%.
     - high
     - Rows only in one compact channel and at the two ends, white space in
       bands without rows, ``clk_ring`` spare flops only over the ring
       node's rows. Coverage takes precedence over the area share. The
       ``clk_ring`` flops therefore miss the 60 um reach over every other
       row, which stays open.
     - the spare check script on the first placement (see the runs table);
       run ``spares-4``: the check over every row, every kind, on all fifteen
       routed layouts, the ``clk_ring`` flops 2,966.1 to 3,183.0 um from the
       farthest row point, seen failing without the pending row
   * - C1
     - The plan's table of m and J was wrong in six rows. For N_EP 96 (N = 48)
       the standard gives m = 4, J = 3, so AD starts 0, 16, 32, 8; the plan's
       m = 5, J = 2 gives 0, 32, 16, 8, and the value at index 1 would be
       tagged as couple 32 instead of 16. Both pairs meet the bound
       (J-1)·2^m < N ≤ J·2^m, so that check could not find it. The rows for
       N_EP 192, 216, 360, 384 and 432 were wrong the same way.
     - high
     - The specification's table takes m and J from the standard: 96 (4, 3),
       192 (5, 3), 216 (5, 4), 360 (6, 3), 384 (6, 3), 432 (6, 4). The
       reference model compares the start of its AD sequences with values
       worked out by hand from the standard.
     - reference model start-up check (every run); bench run ``test=sizes``:
       tags of every size against the model
   * - C2
     - Spare flops hung on a gated clock leaf: in A1 the bank's saturation bit
       goes into such a spare. The last beat of a burst saturates, the spare
       captures 1 and the gate closes, so the spare holds 1 while the bank is
       idle and the sticky flag sets again after every clear. On a leaf gated
       by an unrelated enable the event is missed.
     - medium
     - Spare flops are clocked only from leaves that no clock gate stops, and
       only those count in the 60 um coverage check. The status register's
       holding flop sits on an ungated clock too.
     - the spare check script, which fails on a copy of the placed layout
       with one spare flop moved behind a clock gate; ``harq_regs`` has no
       clock gate. A1: bench run ``test=arith`` reads the flag as 1 after
       3,000 idle cycles with every bank's clock gates closed
   * - C3
     - A fresh IR burst shorter than L with no fill pass: the retransmission
       of the left-out positions adds to the previous packet's values with no
       error. A fill pass over the whole codeword instead erases the values
       just written.
     - high
     - The specification states the rule: every fresh burst shorter than L is
       followed, before any later burst of the packet, by a fresh fill over
       exactly the left-out positions. It gives the outcome of both breaches.
     - bench run ``test=packets``: the rule kept, and each breach against its
       stated outcome
   * - M1
     - Ring model: a read's acknowledge is already in both ring-side
       synchronizer flops when ``rst_core_n`` falls. The ring side then takes
       its answer from a register that the core reset has just cleared, and
       returns a wrong value as a good answer.
     - medium
     - The core side's held answer is not reset by ``rst_core_n``
       (specification, Crossing details).
     - ``make model``; bench run ``test=crossing`` replays the trace
       ``tests/cases/murphi_ring_answer_core_reset.txt``
   * - M2
     - Ring model: the core has seen the request level when ``rst_ring_n``
       falls. If the ring reset cleared the held request, the core would
       carry out a request with a cleared address and data (a write to
       ``CHAN[5]`` becomes a write to address 0x00).
     - medium
     - The ring side's held request is not reset by ``rst_ring_n``
       (specification, Crossing details).
     - ``make model``; bench run ``test=crossing`` replays the trace
       ``tests/cases/murphi_ring_request_ring_reset.txt``
   * - M3
     - Combine model: one bank, stages 4 to 7, two rows, data add, overwrite,
       fresh fill and non-fresh fill with idle cycles, against a sequential
       reference. No counterexample to the specification's pipeline, read
       drop or forwarding. Its broken variants (forwarding from the oldest
       match, no read drop) fail as expected.
     - none
     - Decisions written into the specification: the in-flight table's
       entries and the bytes a beat does not carry.
     - ``make model``
   * - P1
     - The first A0 layout laid whole spare clusters on a square lattice
       sized on the cluster's centre: 264 gate clusters with a mux and a
       four-fold buffer, 7.04% of cell area, with the worst row point 51.6 um
       from its nearest spare against 60 um allowed. Rows at the east end
       that hold no logic needed spares of their own.
     - medium
     - Staggered lines of clusters along each strip of rows, spaced on each
       cell's own centre; one cluster of INV, NAND2, NOR2, A21OI, a one-fold
       buffer, a high tie and the scan flop; no rows beyond the channel at the
       east end. The specification derives the floor of 3.0% that 60 um
       coverage of these rows sets; the share stays open at that floor.
     - runs ``spares-1`` to ``spares-3`` (4.60%, 3.36%, 3.24% placed) and
       ``route-8`` (3.06% routed, 59.8 um); the spare check, seen to fail on a
       tie cell moved 200 um and on one swapped to the low level
   * - P2
     - Two outcomes of the interface where requests meet had no test: a
       counter write in the core cycle of a discard, and a ``LAST_DROP_LO``
       read in the cycle of a discarded header.
     - low
     - None needed in the RTL: both outcomes were as stated.
     - bench run ``test=headers``: three sweeps of a discard over 16 core
       cycles around the access, the same-cycle point placed by a read; four
       mutated copies of ``harq_regs`` fail at that point
   * - P3
     - The handed-off SDC sourced the sign-off command's helper file and
       called its procedure for the port budgets, which chip integration does
       not have.
     - medium
     - The hand-off writes each mode's port budgets as plain delays on the
       reference register that the routed block has.
     - run ``handoff-sdc``: a fresh timing session with only the kit, the
       netlist and the SPEF reads each SDC and matches the flow's worst
       slack within 0.094 ns; seen to fail on a changed budget, an unknown
       port and the old SDC
   * - P4
     - With the east-end rows gone, ``scan_in[5]`` reached its delay cell on
       Metal5 with an antenna ratio of 1,292 against 200. The port nets are
       dont_touch, so the repair added no diode and the flow stopped.
     - medium
     - The antenna stage lifts dont_touch from the port nets for the repair
       alone.
     - run ``route-8``: no antenna violation; sign-off ``antenna`` and
       ``drc`` in ``signoff-5``
   * - P5
     - The own layer check walked every routed wire through the database and
       needed over 20 GB on the routed block. ``check_gds.py`` exited 0 when
       the top cell was missing.
     - low
     - The routed layers are read from the DEF (signal wires and vias on
       Metal1 to Metal5 only), and ``make`` asks for each GDS check's PASS
       line.
     - ``make signoff`` (own checks); the DEF check seen to fail on a signal
       wire on TopMetal1 and a via to TopMetal1, the GDS check on a missing
       top cell
   * - P6
     - The flow's final timing reads the SDC before the SPEF, so the port
       budgets' reference register is picked on unwired clock arrivals. The
       flow's figures then differ from a session that reads the SPEF first
       by up to 0.06 ns at the ports.
     - low
     - Sign-off and the hand-off read the SPEF first. The flow's own figure
       is used only to steer the layout.
     - run ``handoff-sdc``, which compares the two within 0.094 ns
   * - E1
     - The A0 bench gives every header random reserved bits. With change 1,
       bit 32 is ``lost_first``, so about half the bursts of the A0 runs
       would turn fresh on the A1 sources: non-fresh fills would zero their
       packets and repetitions would overwrite, and the runs would still pass
       against the model with their cases gone.
     - medium
     - Headers leave ``lost_first`` at 0 unless a case sets it, and
       ``lost_first`` has cases of its own.
     - every A0 run on the ECO1 and A1 sources (``make test-revisions``);
       bench run ``test=repeat``: ``lost_first`` over stored values at every
       size, which fails with the A0 RTL
   * - E2
     - The gated registers of a bank keep the operands of its last beat. When
       that beat clamped, an unqualified clamp net stays high while the bank
       is idle, so the flag sets again right after every clear.
     - medium
     - Each bank counts its clamps only with a valid beat in the combine stage
       (specification, Saturation flag).
     - bench run ``test=arith``: a clamp, a clear, 3,000 idle cycles, flag 0;
       a copy without the qualification fails
   * - E3
     - A write of 1 to ``STATUS`` bit 8 meets a clamp whose set falls at the
       edge that ends the write's access cycle. A read at that edge does not
       show the clamp yet, so if the clear won, software that reads and then
       clears would lose it.
     - medium
     - The set wins, and the interface gives both outcomes (where requests
       meet).
     - bench run ``test=arith``: a read and a clear swept against one clamp
       over 16 core edges, the same-edge point placed by the read; a copy in
       which the clear wins fails at that point
   * - E4
     - The sign-off's frozen check was planned with the layers that the ECO
       may change (Metal1 to Metal5, Via1 to Via4). The check takes its list
       as the layers that must not change, so every ECO would fail it and
       TopMetal1 would go unchecked.
     - medium
     - The ECO1 and A1 configurations list TopVia1 to TopMetal2 and keep the
       base layers, placement, clock trees, ports, pins and outline.
     - a copy of the A0 DEF with one Metal2 wire moved: the check fails with
       Metal2 listed and passes with the A1 list, counting one rerouted net
   * - E5
     - The spare clusters of the final A0 layout carry one-fold buffers, and
       the A1 flag tree joins banks up to 2.3 mm apart. A one-fold gate
       driving such a net alone breaks the slew limit.
     - medium
     - The ECO leads every new net longer than 350 um through the spare
       buffer nearest its driver, with a buffer for each further 1,000 um.
       Two A1 nets (493 um and 929 um) take one each.
     - run ``eco-a1``: the 929 um net at 0.20 pF of 0.30 pF and a 1.03 ns
       slew; sign-off ``electrical`` and ``slack`` of
       ``harq_combiner_a1``
   * - D1
     - The compact outline must hold the same function and targets on at most
       3,400,000 um². A bound taken from a utilization figure, as A0's was,
       gives no outline that the macro rows and channel can be shown to fit.
     - medium
     - The specification derives the core from the SRAMs, the 40 um gaps, A0's
       end columns and the channel (3109.44 x 1031.56 um), the die from the
       core margins (3,299,350 um²), and shows that the pins of each edge fit
       with room (section Compact derivative).
     - runs ``compact-1`` to ``compact-3`` (floorplan report); sign-off
       ``goals`` of ``harq_combiner_compact`` (die area)
   * - D2
     - The floorplan check held every layout to A0's bars (about 2:1, 52.5% to
       65%), which the compact outline fails by design, so it would either
       fail the derivative or be loosened for A0 too.
     - medium
     - The bars stand beside each outline in the flow's settings and the check
       reads those of the outline that it is given: A0's unchanged, the
       derivative's 2.8 to 3.2 and 78% to 90%.
     - ``make check-floorplan-bars``: each routed outline passes its own bars
       and fails the other's on aspect and utilization (run ``compact-1``
       record); in CI on both placed outlines
   * - D3
     - A change to the shared flow or ECO scripts for the derivative could move
       the released A0, ECO1 and A1 layouts unseen, and the derivative's ECO
       stages could overwrite the released revisions' folders.
     - high
     - The layouts of release 1.0 are held by hash (each DEF byte for byte,
       each GDS with its dates zeroed) and ``make signoff`` fails unless the
       rebuilt ones match. The derivative builds under ``build/compact``, its
       ECO stages in ``build/compact/eco1`` and ``build/compact/a1``, and a
       FLOW_DIR outside an outline's folder stops make.
     - ``make held-a0``, ``held-eco1``, ``held-a1`` after every flow change of
       this job (run ``eco-compact`` record); ``make layout-hash-selftest``:
       a date change passes, six other edits fail
   * - D4
     - The derivative has another outline and pins under the same cell name as
       A0, so a chip database holding both would take one for the other.
     - medium
     - Its views carry ``harq_combiner_compact``, renamed at hand-off from the
       signed-off layout; the renamed GDS must equal the signed-off one on
       every layer, and the view check reads the name in every view.
     - run ``handoff-compact``: 34 layers equal, 12 views pass; the check
       fails eleven ways on the views not renamed
   * - D5
     - On the compact outline the placer ended its spreading for routes after
       three looks, since its density target was reached sooner, and global
       routing left one Metal4 track over in the channel.
     - low
     - The placer looks at the routes from an overflow of 0.25 on this
       outline only; A0 keeps the default so that its layout does not move.
     - runs ``compact-1`` (1 track over) and ``compact-2`` (0)
   * - D6
     - A south scan pin whose chain starts 950 um along the channel runs on
       Metal5, the top signal layer, where no bridge can break it; the diode
       repair found no room, and the antenna stage stopped.
     - medium
     - A port net that the diodes leave over the limit gets a buffer at the
       row point nearest its pin and is routed again.
     - runs ``compact-2`` (stopped on ``scan_in[4]``) and ``compact-3``
       (buffered, 0 antenna violations); scan shift through every chain
   * - D7
     - An ECO stage joined a spare's input to the net of the gate that it
       copies. On another placement that net already drives eight pins, and
       ECO1 stopped at the fanout limit.
     - medium
     - A net at the limit hands the load to the nearest net of its buffer tree
       with room, which carries the same value.
     - runs ``eco-compact-1`` (stopped) and ``eco-compact-2`` (passes, proved
       equivalent); the released ECO1 and A1 keep their hashes
   * - D8
     - The hand-off's view check read the cell name in the LEF, Liberty and
       SPEF only, and the layer comparison needed one top cell name on both
       sides, so a renamed view set could not be checked in full.
     - low
     - The view check also reads the netlist module and the SDC design; the
       comparison takes a new top cell name and can allow no difference.
     - run ``handoff-compact`` (each check seen to fail); the A0, ECO1 and
       A1 hand-offs pass the stricter check
   * - D9
     - The renamed SDC was timed on the hand-off SPEF, whose capacitance is
       scaled by corner, against the flow's timing on its nominal SPEF
       (0.127 ns apart at the slow corner); in the working tree the rule had
       not run at all, since a report from an earlier recipe stood in its
       place.
     - low
     - The check reads a renamed copy of the flow's SPEF, as A0's check reads
       the flow's SPEF; releases are judged only from a clean checkout.
     - run ``release-2`` (the rule failed there, the first time it ran) and
       the clean checkout of run ``release-3`` (passes)
   * - G1
     - With ``+period_ns=8.0`` the ``resets`` run hung until the 4 ms
       watchdog: both phase-2 pulses (226 ns, 114 ns) are 2 ns past a whole
       number of 8.0 ns periods, so no start clear of the clocks' edges gives
       a clear end, and the bench waited for one without limit. The same
       hung ``resets``, ``crossing`` or ``packets`` at 23 run and period pairs
       from 6.0 to 9.0 ns.
     - medium
     - Each pulse has a name and is placed as before where it can be; else it
       is lengthened in 0.05 ns steps (never shortened), and a pulse that
       can't be placed fails the run at once with its name.
     - ``make test-bench-8ns`` (all twelve runs at 8.0 ns) and
       ``make bench-periods`` (6.0 to 12.0 ns), both in CI; run
       ``bench-periods-1`` (the released bench fails both)
   * - G5
     - The clocks report extracted the routed DEF but never wrote and read
       back the SPEF, so it timed every clock net without wires: A0's
       registers at 0.991 ns for 1.679 ns, the SRAM lead at 0.417 ns for
       0.548 ns, and the derivative's insertion 0.11 ns shorter for 0.33 ns.
     - low
     - The report writes and reads back its SPEF, fails on a loaded clock net
       without parasitics, and is set pin by pin beside the timer's arrivals
       on the flow's netlist and SPEF; the figures in the documents are
       corrected and the past records carry a note.
     - run ``clocks-1`` (the report failing with the SPEF unread, and within
       0.07 ns slow and 0.10 ns fast of the timer); ``make signoff`` runs
       the cross-check on every revision
   * - G6
     - ``make signoff`` held A0, ECO1 and A1 to the layouts of release 1.0 by
       hash, but not the compact derivative to that of release 1.1, so a
       change that moved it would have passed unseen.
     - low
     - The derivative rebuilt from a clean checkout of the release 1.1 commit
       is held by its DEF and GDS hashes in ``runs/release-1.1.layouts``.
     - run ``compact-hash-1``; ``held-compact`` in ``make signoff``
   * - G7
     - The ``headers`` run stops at its start at 6.0 and 10.0 ns: its sweep of
       requests against a discard needs a ring edge, and the next eight,
       0.1 ns clear of a ``clk_core`` rising edge, and at those periods the
       ring edges fall on a few ``clk_core`` phases only.
     - low
     - Not fixed: the bench change of this release is held to the reset
       pulses. Listed in the README and ``tb/README.rst``.
     - run ``bench-periods-1`` (fails at 6.0 and 10.0 ns, passes at the
       other 24 periods)
   * - G8
     - Read from the DEF, instances whose names hold a ``/`` are taken by the
       timer for a level of hierarchy, so the clocks report's SPEF does not
       read back onto the 3,249 data nets that touch them.
     - low
     - None is a clock net, and the report fails only on a bare clock net;
       the flow's final timing reads its database and has every net. Listed
       in the README.
     - run ``clocks-1``
   * - G9
     - The tree aims the SRAM lead at 0.6 ns, 0.1 ns over the specification,
       for a loss to extraction that came from the report without wires
       (G5); with the wires the routed lead is within 0.04 ns of the tree
       stage's own estimate in every bank, and the shortfall from 0.6 ns is
       the choice of taps.
     - low
     - The aim stays, so that the released layouts stay as they are; its
       comment in the flow's settings says why it is 0.6 ns. The lead is
       0.548 ns (report) and 0.527 ns (timer) on A0, the specification's
       about 0.5 ns.
     - run ``clocks-1``
   * - G2
     - At 8.0 ns the SRAM read path is 0.64 ns short on A0's layout, and
       the SRAM taps cannot lead by more than about 0.25 ns more. The delay
       that closes it moves the clock of the combine registers too, which load
       straight from the access registers, so each of those paths and their
       scan links loses about 0.3 ns of hold at the fast corner.
     - medium
     - The grade's tree stage clocks each combine gate through a kept delay
       cell (0.57 to 0.62 ns slow, 0.25 to 0.27 ns fast) and aims the SRAM
       clock pins at 0.80 ns; hold repair at the fast corner closes the
       lost hold (1,121 endpoints, 1,243 hold buffers against A0's 488 and
       649).
     - runs ``g125-2`` (sign-off setup and hold pass) and ``budget-1``;
       the clocks report of ``make signoff`` on the grade
   * - G3
     - With ideal clocks the grade's read paths read -0.51 ns before the tree
       is built, so placement and the repair before the tree would chase
       paths that only the tree's schedule closes.
     - low
     - Until the trees are built, the grade's flow constraints set the
       planned schedule as ideal-clock latencies (-0.75 ns on the SRAM clock
       pins, +0.60 ns on the registers behind the combine gates); placed,
       the grade reads +0.78 ns.
     - runs ``g125-1`` and ``g125-2`` (placement figures);
       ``make check-grade-views`` (the latencies equal the settings)
   * - G4
     - A grade's constraints carry values that follow from the period (the
       ``clk_core`` period, the one-period ``set_max_delay`` on crossings and
       resets, the quarter-period scan budgets, the hand-off tolerance), and
       a copy edited by hand could drift from A0's in any other value.
     - medium
     - The period is set once in the flow's settings; the grade's
       constraints and design file are written from A0's by
       ``scripts/grade_views.py``, and the hand-off tolerance is 1% of the
       same setting.
     - ``make check-grade-views`` in CI: the files against A0's and against
       a fresh run of the generator, and ten edited copies refused
   * - G10
     - The grade's timing budget must come from A0's routed timing, class by
       class, not from the period alone.
     - low
     - The specification's section on the grade gives each path class's
       slack at 9.433 and 8.0 ns on A0's layout and what the grade's schedule
       and repair make of it.
     - run ``budget-1`` (``make path-classes``, seen to fail on a missing
       SPEF, bare nets and an empty class)
   * - G11
     - The grade must take A0's place in the chip: a floorplan of its own
       would move pins even on the same outline, since the pin placer orders
       them by the netlist.
     - medium
     - The grade's floorplan places every signal pin from a table written
       from A0's routed DEF; the die and macros come from A0's settings.
     - ``make check-pins`` (die, eight macros and 334 pins against A0's DEF,
       and three edited copies refused), in CI at placement and in ``make
       signoff`` on the routed DEF; the hand-off's LEF pins against A0's
   * - G12
     - In the tree stage the grade's constraints are read a second time once
       the trees are built, and the planned schedule's ideal-clock latencies
       stayed on the pins, so the stage's report gave every SRAM clock pin
       at -0.750 ns.
     - low
     - With the trees built, the grade's flow constraints take those
       latencies off again.
     - run ``g125-1``
   * - G13
     - Sign-off's extraction puts 12% more wire capacitance on the slow
       corner than the flow's estimates. On the first layout of the grade a
       tag-unit path that the flow read at +0.405 ns missed sign-off by
       0.041 ns: it drives 138 fF from a one-fold inverter.
     - medium
     - On the grade, the flow's wire estimates are scaled by 1.12 at the slow
       corner and 0.88 at the fast one, and setup repair keeps 0.1 ns in
       hand. A0's flow is unchanged, so its released layouts stay.
     - runs ``g125-1`` (sign-off fails) and ``g125-2`` (passes)
   * - G14
     - The grade's budget took the SRAM's input hold time as 1.0 ns at the
       slow corner. The Liberty gives 0.896 ns there and 0.338 ns at the fast
       corner, which is the corner that judges hold.
     - low
     - The specification gives both and budgets hold into the SRAM pins at
       the fast corner (+0.371 ns on A0, +0.427 ns on the grade).
     - run ``budget-1``
   * - G15
     - Moving the read registers' clock later lets placement put them
       beside their SRAM's outputs, so their outputs drive up to 0.19 pF back
       to the adders: the combine stage loses 1.1 ns at 8.0 ns, not the
       0.6 ns of the schedule.
     - low
     - Not changed: the stage keeps +1.72 ns on the flow's extraction. A
       stronger register or a buffer on those wires is the remedy if it ever
       binds.
     - run ``budget-1``
   * - S1
     - On the grade, change 2's clamp paths run from a combine register
       behind a delayed gate to a spare flop on an undelayed leaf, through
       spare gates of one-fold drive, and sign-off's extraction weighs most
       on such weak drivers. On A0's placement the worst would keep about
       +0.35 ns at 8.0 ns.
     - medium
     - Each ECO stage on the grade times every new path at the slow corner
       with sign-off's wire scale and fails below 0.1 ns. A spare is turned
       down by name in the grade's own list of the ECO set-up, and the stage
       then takes the next one; the other bases' lists are empty, so their
       layouts stay. On the grade the worst new path keeps +0.934 ns, and no
       spare is turned down.
     - run ``g125-eco-1`` (new-path table at both corners), ``make
       eco-margin-selftest`` (the check fails at a margin of 1.0 ns), run
       ``g125-eco-probe`` (a spare turned down, the stage takes the next)
   * - S2
     - The grade's revisions must be timed and simulated at 8.0 ns: their
       design files may differ from the A0 revisions' only in the period,
       the constraints and the folder of the copied sources. All bases
       shared one folder of revision sources, so one base's revision could
       overwrite another's.
     - medium
     - Each revision's patched sources lie under its base's folder. The
       grade's design files are written from the A0 revisions' by the
       generator of the grade's own design file, with input and output as
       arguments.
     - ``make check-grade-views`` in CI (both design files against the A0
       revisions' and a fresh run, twelve edited copies of each refused);
       ``make test-revisions`` runs the grade's revisions at 8.0 ns
   * - S3
     - The own checks and layer comparisons were keyed by outline: the pin
       check read the grade's base DEF alone, and a revision's comparison
       took A0's GDS unless the whole make ran on another outline.
     - medium
     - A table of the nine configurations gives each its folders, base and
       design file. ``make check-pins`` takes the DEF that it is given, and
       each comparison holds a revision's GDS against its own base's and
       waits only for that revision's layout.
     - ``make signoff`` (``pins-*`` on each grade revision's DEF,
       ``compare-*`` per configuration), run ``release-6``
   * - S4
     - The README's scan row said "512 bits a chain", which reads as a chain
       length; 512 is the shift simulation's pattern in all, 64 bits a chain.
     - low
     - The row gives each configuration's chain lengths from its layout's
       scan report beside the pattern.
     - README, run ``release-6``
   * - S5
     - A named subset of ``make signoff`` could start an ECO stage from a
       base that the same run had not held to its release.
     - medium
     - Each revision's layout waits for its base's hash check (and, once
       released, for the check of the revision it starts from).
     - ``make -n signoff-g125_a1`` lists ``held-g125`` ahead of the stages;
       run ``release-6``
   * - S6
     - ``make test-revisions`` wrote into the folder that a whole sign-off of
       the same configuration uses, and a run empties its folder first, so
       the two could not run side by side.
     - low
     - The function checks of each revision write to a folder of their own
       (``build/signoff/test_*``).
     - ``make test-revisions`` beside ``make signoff``
   * - S7
     - The pin check's edited copies were written to one folder, which three
       grade configurations checked at once under ``make -j3`` would share.
     - low
     - Each configuration's pin check writes its copies to a folder of its
       own.
     - run ``release-6``
   * - L1
     - A tree built for power that hangs more loads on each buffer would save
       buffers but break sign-off's bars of eight loads a driver and 150 ps
       of clock slew at the typical corner. A0's ungated leaves already drive
       7.7 sinks each.
     - low
     - ``lp`` keeps clusters of eight. Its tree saves by the size of its cells
       (two- to eight-fold buffers and inverters, leaves aimed at 180 ps at
       the slow corner), and the tree stage fails above 130 ps of clock-pin
       slew at the typical corner.
     - ``flow/tree_check.tcl`` in the tree stage of ``lp`` (119.1 ps),
       seen to fail at a leaf aim of 0.19 and 0.20 ns (156.0 and 137.6 ps)
       and with the clock gates moved to their registers (223.0 ps), run
       ``lp-levers``; sign-off ``clocks`` and ``electrical``, run
       ``signoff-lp-1``
   * - L2
     - A saving read from a breakdown that leaves rows out, or that counts the
       fixed floor, cannot be held against sign-off. An earlier breakdown of
       A0 summed to 35.79 mW, put 2.88 mW on the repair buffers, which take
       2.18 mW, and 4.25 mW on the logic, which takes 4.73 mW.
     - low
     - ``scripts/power_classes.py`` classes every row of sign-off's
       per-instance table and fails unless the classes sum to the table's
       total and to sign-off's ``power_mw`` within 0.005 mW. The
       specification gives the fixed floor (23.10 mW) and each lever's
       predicted saving beside the measured one.
     - ``scripts/power_classes_cases.py`` on the cases of
       ``tests/cases/power_classes_edits.txt`` (nine edited copies of A0's
       table refused); runs ``lp-gate``, ``lp-tree``, ``lp-levers`` and
       ``signoff-lp-1`` for the measured savings
   * - L3
     - A tree of other cells has another shape. Taps chosen as in A0, on any
       strong ungated net with room, can land late or far from the far banks,
       and the SRAM clock pins lose the lead that relieves their read access
       and the hold on their inputs. Limited to the tree's two upper levels,
       the taps found no net at all for bank 0 or bank 4 in two trials.
     - medium
     - In ``lp`` the SRAM clock pins hang on a branch of their own from the
       clock port. The tree stage fails below a mean lead of 0.5 ns at the
       slow corner or a pin lead under A0's least (0.42 ns), and records each
       bank's lead and the hold into the SRAMs at both corners.
     - the tree stage of ``lp`` (mean lead 0.926 ns, least 0.824 ns; hold
       into the SRAMs +0.303 ns at slow, +0.078 ns at fast), runs ``lp-2``
       and ``lp-3``; seen to fail with the pin floor at 0.85 ns, run
       ``lp-levers``
   * - L4
     - Synthesis takes no enable of a register whose clear lies behind a
       path exception or is timed to two clocks. Every clear comes through
       the reset bypass, from the reset ports under a max-delay exception and
       from ``scan_mode``, which the constraints time to both clocks, so
       clock gating placed 4 gates on the 29 bits without a reset.
     - medium
     - The synthesis of ``lp`` reads a copy of the flow constraints without
       those three lines and logs them; layout and sign-off read the
       constraints whole. It then places 27 gates on 198 bits.
     - synthesis log of ``lp``, runs ``lp-1`` and ``signoff-lp-1``
       (``equiv``, ``crossings`` and the gating check of ``slack`` pass)
   * - L5
     - The flow's final timing read the mode's constraints before the wires,
       so the sign-off helper took as reference of the port budgets the
       register nearest the mean of unwired clock arrivals. On ``lp`` that
       register arrived 0.26 ns after the wired mean, and the stand-alone
       SDC's hold at slow differed from the flow's by 0.109 ns (limit
       0.094 ns).
     - low
     - The final timing reads the constraints after the extraction, and the
       SPEF again for their loads. The differences fall to 0.031 ns on
       ``lp`` and 0.044 ns or less on the three bases, whose layouts keep
       their hashes.
     - ``make handoff-lp``, ``make handoff-a0 handoff-compact
       handoff-g125``, run ``lp-3``
   * - L6
     - Change 1 looked for ``first`` in the gates that feed only the fresh
       register. On ``lp`` the register's enable went into a clock gate and
       ``first`` reaches its D pin straight, so the ECO1 stage stopped.
     - low
     - The stage takes the register's own D pin where no gate of its cone
       reads ``first``. A0's, the compact derivative's and the grade's
       revisions keep their hashes.
     - ``make lp-eco``, run ``lp-eco-1``
   * - L7
     - The A1 proof on ``lp``, with the added clock gates compared as cells,
       ended INCONCLUSIVE (unmatched-registers) though every gate and
       register pairs by name, and an INCONCLUSIVE proof does not pass.
     - low
     - The proofs of ``lp``'s revisions read the clock gates as the enables
       they stand for; both end EQUIVALENT, with the register map held.
     - ``make lp-eco``, run ``lp-eco-1``
   * - L8
     - The flow's power estimate gives the SRAMs' 512 read-data pins no
       activity, since the SRAM's Liberty has only clocked arcs into them,
       so the nets that they drive are priced idle. With a different run of
       the workload this leaves the estimate 1.1 to 1.2% under sign-off.
     - low
     - Not changed: the gap is stated (0.445 mW on A0, 0.396 mW on ``lp``)
       and every lever was confirmed by sign-off's ``power_mw``.
     - runs ``power-estimate-1`` and ``lp-3``
   * - L9
     - Sign-off prices an SRAM port's clock arc by the state of its three
       enables, each state weighed by the product of the enables' duties.
       The bank wrapper drives both enables of a port from one signal, so a
       read on 28.4% of the cycles is weighed at 0.081: the eight SRAMs of A0
       read 7.62 mW where the workload's accesses give 25.77 mW, and A0
       53.99 mW in place of 35.84 mW.
     - medium
     - Not a fault of the design: the limits keep sign-off's ``power_mw``.
       An own check counts each macro's clock edges by state on sign-off's
       workload, prices them with the typical Liberty and gives every
       configuration's power with the counted SRAMs; the item stands in the
       pending list as a fault of the command. The hand-off's IR drop is run
       again at the counted power.
     - ``make sram-power`` and its 18 edited cases, run ``sram-power-1``
       (all ten configurations, and the IR drop of A0, ``lp``, the compact
       derivative and the grade at the counted power)
   * - B1
     - A goal on sign-off's ``power_mw`` of the derivative with 512-word
       SRAMs would mostly measure the pricing of each half's enables, which
       sign-off weighs by the product of their duties (L9): each half's
       enables run at about half of A0's probability.
     - medium
     - The SRAMs are judged by the count of the workload's accesses (at most
       19.5 mW) and the rest by ``power_mw - macro_power_mw`` (at most
       28.0 mW); ``power_mw`` is recorded without a goal.
     - ``make sram-power CONFIG=m512``, sign-off's goal
       ``power_without_macros_mw``, run ``signoff-m512-1``
   * - B2
     - A second channel as tall as A0's would double the channel rows and
       with them the spare clusters and their power.
     - low
     - Each channel is only as high as one bank a column needs: 26 rows
       (98.28 um) at 74.2% of the rows after placement. The spare count,
       share and power are derived (specification, Derivative m512).
     - runs ``m512-1`` (31 rows tried: 204 sites, 0.18 mW more)
   * - B3
     - A0's floorplan and SRAM branch assume eight macros named by bank: a
       second macro of a bank would be placed on the first and its clock
       pins left off the branch.
     - medium
     - The floorplan places sixteen macros by a query on bank and half, the
       branch gives each bank one trunk and one buffer between its halves
       for four clock pins, and the floorplan check, path classes and
       congestion map take the memory's macro and row counts.
     - floorplan check of ``m512`` (16 macros, four rows alternating R0 and
       MX), tree stage (32 SRAM pins on 8 trunks), run ``m512-1``
   * - B4
     - A metal-only revision of the derivative written from A0's design file
       would name A0's wrapper and prove the revision against the wrong RTL.
     - medium
     - The revisions' patched design files are written from
       ``design_m512.json``, and every revision's sources stage fails unless
       its design file names its base's wrapper and macro alone
       (``scripts/check_revision_design.py``).
     - ``make m512-eco`` and its self-test on seven edited design files, run
       ``m512-eco-1``
   * - B5
     - The far half's read data crosses the channel: with the multiplexer at
       one half, the other half's output or the multiplexer's output runs
       about 120 um of wire to the read register.
     - low
     - Budgeted on the read path: access 6.85 ns, the multiplexer into 97 fF
       of wire 1.37 ns, +1.88 ns of slack at the slow corner on the worst
       bank.
     - path classes of run ``m512-1``
   * - B6
     - With A0's 40 um gaps between the macro columns, the nets between the
       two channels' banks (395 of them between N2 and S1) missed about
       6,000 tracks of vertical capacity in global routing, since the SRAMs
       block Metal1 to Metal4.
     - medium
     - The derivative's gaps are 80 um; global routing then ends with 3
       tracks over.
     - run ``m512-1``
   * - B7
     - The tree builder put clock gates of banks in both channels under one
       leaf, up to 600 um away, and their clock pins reached 140 to 250 ps
       at the typical corner, over the tree stage's 130 ps.
     - low
     - The derivative's tree bounds a sink cluster to 150 um and puts a
       buffer at least every 500 um (114.5 ps at most at the typical corner,
       at the cost of a deeper tree).
     - tree stage of ``m512``, run ``m512-1``
   * - B8
     - A make of the derivative with another thread count rewrote the stage
       stamps and began a new layout in the folder that a sign-off run was
       reading, since the stamps hold the thread count.
     - low
     - Not changed in the flow: the netlist and stages came out equal at
       three and eight threads, and the runs of the derivative pin eight
       threads. Start no make of a configuration while its sign-off runs.
     - run ``m512-1``
   * - B9
     - ``make signoff`` made A0's SRAM-count self-test a prerequisite in the
       top-level make, which thereby held a second copy of A0's layout
       rules: it synthesized and laid A0 out again, stage by stage as job
       slots freed, and at the end built the count's bench without its
       files, so the release run stopped; the hand-offs made beside it met
       A0's GDS older than its database.
     - medium
     - The self-test runs in a make of its own, the top-level make holds no
       file of a layout's folder, and each layout database is an order-only
       prerequisite of the next, so only content stamps redo a stage
       (commit 982a66a). Run the hand-offs after ``make signoff``.
     - runs ``release-9`` and ``release-10`` (the whole run of the
       corrected make files: exit 0, A0 synthesized and laid out once)
