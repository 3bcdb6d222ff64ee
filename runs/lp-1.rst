lp-1 and lp-2: the first low-power layouts
==========================================

Run ``lp-1`` is commit a578137, the first flow of the low-power layout:
synthesis with clock gates on enable words of eight bits or more, a clock
tree without wide rules whose leaves aim at 180 ps at the slow corner, and
the SRAM clock pins on tree nets of the two upper levels alone. Run ``lp-2``
is the same with the SRAM clock pins on a branch of their own from the clock
port (as commit 58b2403 has it). Command, at four threads (eight threads
gave the same DEF and GDS, hash a747438a of the DEF)::

  make POWER=lp route
  signoff run signoff/harq_combiner_lp.toml --only power --out build/signoff/lp_power1

Synthesis
---------

With the whole constraints, synthesis placed 4 clock gates on the 29 bits
of the ring bridge's request registers and no others::

  Note: [SEQ-011] module harq_combiner: 4 clock gates for 29 bits, of which 29 keep a multiplexer; no gate for 0 bits in small sets and 0 with a late or untimed enable

Trials on a copy of the constraints found the two causes: the resets' max
delay (every clear lies behind it) and ``scan_mode``'s budget on
``clk_ring`` (every clear comes through the reset bypass, so it is timed to
both clocks). Without either, on the whole design and on ``harq_regs`` alone
(22 gates for 173 bits), gates went in. The synthesis of ``lp`` reads a copy
without the three lines (review row L4)::

  held back from synthesis: set_input_delay {*}$ring_edge -max 2.36 -add_delay $scan_controls
  held back from synthesis: set_input_delay {*}$ring_edge -min 0.0 -add_delay $scan_controls
  held back from synthesis: set_max_delay 9.433 -ignore_clock_latency -from $resets
  Note: [SEQ-011] module harq_combiner: 27 clock gates for 198 bits, of which 29 keep a multiplexer; no gate for 259 bits in small sets and 93 with a late or untimed enable

A least group size of 4 or 2 gave 42 gates for the same 198 bits, so eight
stays. The 93 bits with a late enable are the drop and discard words, whose
enable is ``head_dropped``. The scan swap gave the 27 gates ``scan_en`` as
test enable, and the placed netlist is proved equal to the RTL (``make
POWER=lp equiv``, EQUIVALENT, registers free, scan held off).

Tree and timing
---------------

========================  ======================  ======================
figure                    A0 (``route-8``)        ``lp-1``
========================  ======================  ======================
``clk_core`` buffers      875, 715 leaves         882, 681 leaves
path depth                7 to 8                  6 to 9
latency at slow           1.657 to 1.786 ns       1.581 to 1.704 ns
largest slew at a sink    103.4 ps                176.0 ps (slow)
tree wire (estimate)      112.5 mm                112.1 mm
ungated leaves            177 ``buf_4``, 38       151 ``buf_2``, 31
                          ``buf_8``, 19           ``buf_4``, 16 ``buf_8``,
                          ``buf_16``              13 ``buf_16``
SRAM lead at slow         0.53 to 0.55 ns         mean 0.728, least 0.479
flow setup, slow          +0.795 ns               +0.957 ns
flow hold, fast           +0.069 ns               +0.092 ns
========================  ======================  ======================

The aim made the tree builder use inverters and two-fold buffers at the
leaves, but it still left 13 sixteen-fold and 16 eight-fold cells on
ungated leaves (0.70 mW by sign-off).

Power
-----

Sign-off's ``power_mw`` of ``lp-1`` is 33.931 mW against A0's 35.840 mW:
the enable registers 0.864 against 1.339 mW, the clock tree buffers 4.144
against 5.319 mW. ``lp-2`` moved the SRAM taps to the branch and read
33.909 mW, with the SRAM lead at mean 0.882 ns, least 0.784 ns at
placement, and setup +1.211 ns in the flow, the read of bank 3 still the
worst path.

The margin to 34.0 mW was under 0.1 mW, so the levers of run
``lp-levers`` followed.
