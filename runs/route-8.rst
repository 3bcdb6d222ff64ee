A0 layout with the staggered spare clusters
===========================================

Run ``route-8`` rebuilt A0 from synthesis to GDS (``make route``, four
threads) on commit 24764ad: the spare arrangement of run ``spares-3`` and
the antenna stage's fix below. It is the layout that sign-off run
``signoff-5`` and the ECO runs ``eco-eco1`` and ``eco-a1`` start from. The
whole flow took under a minute.

Antenna repair on a port net
----------------------------

The first build of this commit stopped in the antenna stage with one
violation left::

  (the antenna repair reported scan_in[5] as not repairable)
  Net: scan_in[5]  Pin: scan_in_delay_5/A  Layer: Metal5
    Cumulative area ratio: 1292.58  Required ratio: 200.00 (Cumulative area) (VIOLATED)

Without the rows at the east end, the chain's input delay cell stands
further from its south pin, and the net runs on Metal5. The flow keeps every
signal port net dont_touch so that no repair buffers it, and the repair adds
no diode to such a net. The antenna stage now lifts dont_touch from the port
nets for the repair alone and sets it again afterwards. The repair then left
no violation, and the port still has its own buffer or delay cell.

Result
------

========================================  ==================  ==================
figure                                    route-7             route-8
========================================  ==================  ==================
spare area share (own check, routed)      6.70%               3.06%
worst row point, gate kinds               51.6 um             59.8 um
worst row point, ``clk_ring`` flop        46.9 um             59.3 um
cell area, utilization of the core        586,844 um², 55.9%  567,158 um², 55.5%
global-route overflow, tightest area      0, 93%              0, 91%
router violations, antenna violations     0, 0                0, 0
func slow setup WNS (flow)                +0.843              +0.795
func fast hold WNS (flow)                 +0.094              +0.069
shift slow setup WNS (flow)               +2.424              +3.176
scan chains (``clk_core``, ``clk_ring``)  7 x 674-675, 154    7 x 658-659, 146
========================================  ==================  ==================

``make clocks-report`` on the routed DEF:

========  ======  ==========  =====  =====  =====  =====
clock     corner  pins        min    mean   max    skew
========  ======  ==========  =====  =====  =====  =====
clk_core  slow    registers   0.878  0.991  1.074  0.195
clk_core  slow    SRAMs       0.477  0.574  0.610  0.133
clk_ring  slow    registers   0.466  0.485  0.491  0.025
clk_core  fast    registers   0.382  0.429  0.462  0.080
clk_core  fast    SRAMs       0.205  0.247  0.263  0.058
clk_ring  fast    registers   0.201  0.210  0.212  0.011
========  ======  ==========  =====  =====  =====  =====

The SRAM clock pins lead the registers' mean arrival by 0.417 ns at the slow
corner and 0.182 ns at the fast one, against 0.502 and 0.219 ns in
``route-7``. The registers' mean arrival fell by 0.1 ns while the SRAM taps
kept their delay, and the SRAM arrivals now spread over 0.13 ns. The read
path keeps +0.74 ns at sign-off, so the tree settings were left as they are.

The project's own checks on the routed DEF (``make own-checks-a0``) pass:
floorplan, spares, scan, route layers, nothing on TopMetal2, the scan shift
of 512 bits through each chain, the four-state reset check on the RTL and the
routed netlist (61 checks each), and the clocks report.

.. note::

   The clocks report figures above were timed without the routed wires (review
   G5). On this layout with the wires (run ``clocks-1``): ``clk_core`` registers
   1.550 / 1.679 / 1.782 ns (skew 0.231) and SRAM pins 1.067 / 1.131 / 1.257 ns
   at the slow corner, ``clk_ring`` registers 0.715 ns mean; SRAM lead 0.548 ns
   slow and 0.260 ns fast.
