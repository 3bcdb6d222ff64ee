First placement
===============

Run ``place-1`` (commit b4c9acf, NCHAN = 32) took the netlist through the
floorplan, scan swap, power grid, global placement, spare cells, scan
stitching and detailed placement.

Figures
-------

===================================  ===============================
die                                  3121.92 x 1572.48 um
core                                 3101.76 x 1549.80 um (2.00)
channel height (rows)                238 um
end columns                          119.5 um
bands without rows, north and south  257 um each
row area                             0.79 mm²
utilization after placement          55.2%
setup WNS, slow, ideal clocks        +0.65 ns, TNS 0
hold WNS (no tree, no repair)        -0.53 ns
spare sites                          265 clusters, 29 clk_ring flops
spare coverage, farthest row point   59.5 um (limit 60)
spare area share                     7.3% of cell area
===================================  ===============================

Worst paths
-----------

The same stages on commit 1660bd0 (NCHAN = 48), the placement that the routed
runs start from, give +0.69 ns at the slow corner with ideal clocks, 5% OCV,
0.28 ns of uncertainty and scan flops in. The 256 worst endpoints of
``clk_core`` are the SRAM read-data registers (+0.69 to about +1.05 ns),
which the clock tree's 0.5 ns SRAM lead relieves. The next are the lane
positions of the steer stage (+2.05 ns) and the stage-2 weighting (+2.51 ns).
The worst, from the placed DEF in OpenROAD with the functional constraints::

  Startpoint: u_bank_7.u_sram_bank.u_sram (rising edge-triggered flip-flop clocked by clk_core)
  Endpoint: u_bank_7.read_data_q[31]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
            0.000    0.000 ^ u_bank_7.u_sram_bank.u_sram/B_CLK (RM_IHPSG13_2P_1024x32_c2_bm_bist)
       1    7.837    7.837 ^ u_bank_7.u_sram_bank.u_sram/B_DOUT[31] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
       1    0.073    7.910 v rebuffer8528/Y (sg13g2_inv_8)
       1    0.133    8.043 ^ rebuffer8529/Y (sg13g2_inv_8)
            0.058    8.101 ^ u_bank_7.read_data_q[31]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)
           -0.280    9.153   clock uncertainty
           -0.364    8.789   library setup time
                     0.688   slack (MET)

The first constraint check of the NCHAN = 32 run found spare cells with
unconnected supplies and resets without input delays. Both were fixed in the
flow before the figures above.

Spare cells cover every row point within 60 um only with a cluster about
every 50 um, and over 0.79 mm² of rows that is 7.3% of the cell area against
the planned 2%. This is the figure that review case R6 foresaw. Coverage takes
precedence, since the metal-only revision depends on it, and the share stays
a listed miss. Reaching 2% would need about a quarter of the row area, which
the channel that the banks' logic and buses need does not allow.

What was not checked
--------------------

Clock trees, routing and IR drop were not part of this run.
