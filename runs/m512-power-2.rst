m512-power-2: levers of sizing, slack and pricing against the power goal without the SRAMs
==========================================================================================

Run ``m512-power`` changed the floorplan, the tree and the placer's routability target and found
no layout of the derivative under 28.0 mW without its SRAMs. This run tries the levers that act
on the cells once they are placed, and the pricing of power in placement and repair, each from
the kept layout's flow (commit 9d7d9dc) with one change, in a folder of its own and from a
checkout of its own, at four threads (x5 at two); ``tools/README.rst`` gives the router's
settings of each. Each routed layout is measured by ``signoff run --only power,goals``; the
classes are ``scripts/power_classes.py compare`` against the sign-off tables of run ``m512-1``. A baseline from the unchanged flow in the same way (x0) gave the kept
layout byte for byte (``final.def`` sha256 e2e5807b...).

==========  ====================================================  ===========  ===========  ==================================
run         change                                                without      setup, flow  classes against the kept layout
                                                                  SRAMs
==========  ====================================================  ===========  ===========  ==================================
m512-1      kept layout                                           28.661 mW    +0.784 ns
x1          power recovery by sizing on all paths with slack      28.605 mW    +0.860 ns    484 cells down, 157 up, area
            (``repair_timing -recover_power 100``) on the global                            -0.1%; repair buffers -0.050,
            routes, before hold repair, keeping 0.75 ns of setup                            logic -0.014
            slack for the 0.63 ns by which sign-off's slack
            falls short of the flow's (+0.156 against +0.784)
x2          slack beyond the target given for area and power in   28.800 mW    +0.883 ns    slew buffers +0.375, fanout
            timed placement and setup repair, in every step from                            buffers +0.207, rebuffers -0.584,
            global placement to global routing                                              hold +0.043
x3          placement and repair in the same steps pricing the    29.059 mW    +1.250 ns    tree +0.457 (1,183 cells), slew
            power of random inputs beside area                                              buffers +0.349
x4          x3 with power weighed as much as area, which also     29.032 mW    +1.171 ns    tree +0.398, slew buffers +0.334
            lines registers up for their clock in placement
x5          tree sink clusters up to 250 um across in place of    29.232 mW    +0.424 ns    tree +0.462 (leaves of 8 sinks:
            150, with the 500 um buffer spacing kept                                        354 against 281), hold +0.080
==========  ====================================================  ===========  ===========  ==================================

What they show:

- Power recovery by sizing (x1) takes 0.056 mW, under a tenth of what is missing: the logic is
  already mostly of the smallest sizes (in sign-off's table of the kept layout, 4,713 of 4,808
  scan flops and nearly all gates are of size 1), and the 0.75 ns margin that sign-off's
  extraction needs holds back the paths near the worst.
- Spending slack (x2) and pricing power in placement and repair (x3, x4) empty the rebuffer
  class and grow the slew and fanout buffers and, with power priced, the tree by 96 cells; each
  ends higher. The pricing can't be given the workload itself: the router plays at most 2,048
  cycles from the start of a trace of the ports (``tools/README.rst``), and the workload's
  configuration over the ring port takes its first 21.4 us (2,270 cycles, the first
  ``llr_valid`` in a trace of the locked bench's workload on the derivative's RTL) before the
  first LLR beat, so the played window would hold no traffic. Random inputs are the only other
  source, and they misprice it.
- Wider sink clusters (x5) fill more leaves but lengthen the leaf wires, +0.46 mW in the tree:
  the 150 um bound of the kept layout is the better one for power.

None comes under 28.0 mW. x1 is the only one under the kept layout, by 0.056 mW, within the
0.7 mW spread of new placements that run ``m512-power`` measured and still 0.605 mW over the
goal; it was measured for power alone, so the kept layout stays. The goal stays open in
``signoff/pending`` with its best figure (28.661 mW, of the kept and signed layout) and what
limits it: the long buses between the west end and the banks of both channels and a tree that
reaches both channels, which no lever on the placed cells reaches.
