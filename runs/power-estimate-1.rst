power-estimate-1: the flow's power estimate on A0
=================================================

Working tree on 10be458, on A0's layouts in ``build/flow``. Its ``final.def``
has the same MD5 hash as the DEF on which the sign-off measured 35.840 mW. No
layout was built for this run. Commands, one per stage::

  make power-estimate POWER_STAGE=10_tree_repair
  make power-estimate POWER_STAGE=11_route_global
  make power-estimate POWER_STAGE=final

How the estimate works
----------------------

The workload test of the testbench (``+test=workload`` at the design file's
``clk_core`` period, 9.433 ns) runs on the stage's own netlist in the
simulator, with the cell models written from the typical Liberty, the clock
gate models of the scan simulation and the SRAM model. The simulator writes
the activity of every net below ``harq_tb.dut`` as SAIF. Clock gates, clock
trees, repair and hold cells are simulated as they stand in the netlist, so a
gated clock toggles only in the cycles that its gate enables. The simulation
passes the bench on every stage (21,508 output beats, 0 errors) and takes
about 85 s on 4 threads, so the fallback to an RTL simulation was not needed.

``scripts/power_saif.py`` renames the SAIF to the database's names. The
timer's SAIF reader stops at any ``/`` in a name, and 1,342 cells of the
saturating adders have one, so their 8,153 pin activities go to a Tcl file
instead. OpenROAD then reads the stage's DEF at the typical corner with
``func.sdc`` and the clocks propagated, adds the wires, reads the activity and
writes ``reports/power_STAGE.tsv`` in the sign-off's columns with a summary
beside it. The tree and global-route stages take the SPEF that the layout
tool estimates from its database with the kit's RC settings (placement and
global routes). The routed layout is extracted at the typical corner with the
kit's rcx rules. Every SPEF is read with ``|`` as its divider, because with
``/`` the nets of those 1,342 cells stay without wires.

Against the sign-off
--------------------

The sign-off measures 35.840 mW on this layout. The estimate of the routed
layout reads 35.396 mW, 0.445 mW (1.2%) low. Internal power is 25.630 mW
against 25.885 mW, switching 9.754 mW against 9.943 mW, and leakage 0.012 mW
in both. The activity covers 99.06% of the connected pins (118,676 of
119,798). By class, from ``scripts/power_classes.py compare``, in mW:

======================  =========  ==========  ===============  ==============
class                   sign-off   final       11_route_global  10_tree_repair
======================  =========  ==========  ===============  ==============
functional flops        14.462     14.280      14.016           14.212
SRAMs                   7.623      7.539       7.539            7.539
clock tree buffers      5.319      5.319       5.528            5.432
SRAM clock buffers      0.218      0.218       0.200            0.212
clock gates             0.280      0.280       0.280            0.279
logic                   4.727      4.700       4.656            4.679
repair buffers          2.179      2.037       1.856            1.879
port buffers            0.053      0.053       0.050            0.055
hold buffers            0.245      0.235       0.239            0.160
spare flops             0.734      0.734       0.733            0.733
total                   35.840     35.396      35.097           35.180
gap to sign-off                    -0.445      -0.743           -0.660
======================  =========  ==========  ===============  ==============

The clock trees and clock gates of the routed layout agree with the sign-off
to the microwatt, so the gated clocks are priced as the sign-off prices them.
Most of the gap lies on the SRAMs' read data. The timer gives the 512 output
pins of the SRAMs no activity, whatever the SAIF holds, because the SRAM's
Liberty has only clocked arcs into them. The 610 pins on the nets that they
drive lose theirs with them. The 441 cells that touch those nets (the SRAMs,
the ``read_data_q`` registers and the ``max_cap`` and ``rebuffer`` buffers
on the read data) account for 0.255 mW of the gap. The rest comes mostly from
the registers (0.111 mW) and follows from the simulation itself. The sign-off's
run lasts 228.4 us and gives 836.2 MS/s over the frame, this one lasts 228.15
us and gives 835.7 MS/s. The SRAM enables differ by up to 2 points of duty
between the two runs, bank by bank. That moves each SRAM by 9% to 14%, the
even banks low and the odd ones high, and their sum by 0.084 mW.

The earlier stages miss the cells that later stages add (344 fanout buffers,
one slew buffer and 310 hold cells are placed after the tree stage). The
global-route estimate prices the clock trunks 0.21 mW above the extraction and
the data nets below it.

What failed or was left unchecked
---------------------------------

- With the SRAM model in four states, rows read before their first write
  carried X through the combine logic, on some nets for a quarter of the run,
  and the routed layout read 35.279 mW. The model now starts in two states with random
  contents, as in the sign-off's simulation.
- The layout tool's own power report, on 10_tree_repair with the same SAIF,
  read 30.746 mW against 35.387 mW from OpenROAD on the stage's DEF, with the
  sequential cells 4.5 mW lower. The estimate therefore prices every stage in
  OpenROAD and takes only the stage's views from the layout tool.
- A copy of the SRAM Liberty with combinational arcs into the outputs put the
  SRAM outputs on the clock network, gave them the clock's rate and read
  40.227 mW. It is not used, and the SRAM outputs stay without activity.
- The check was seen to fail on bad inputs. A SAIF whose scope names another
  instance annotated no pin::

    activity on 2626 of 118468 pins, 2.22% (at least 95.0%)
    FAIL: the activity covers 2.22% of pins, under 95.0%, see /tmp/pw/bad/un.txt

  A missing SAIF stops the estimate with ``FAIL: POWER_SAIF is not set or
  names no file``, and a SAIF cut short stops the renaming with ``power_saif:
  FAIL: ... ends inside 4 open blocks``. Each exits 1.
- The low-power layout was not estimated, since no stage of it was built yet.
  9_clock_tree is accepted as a stage with the placement estimate but was not
  run.

Runtime on 4 threads: 115 s for 11_route_global and 130 s for the routed
layout, each with its simulation of about 85 s. 10_tree_repair took 25 s with
its simulation already done.
