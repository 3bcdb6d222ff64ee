Third full sign-off and the supply nets
=======================================

Run ``signoff-3`` was the whole sign-off with ``--record`` on the layout of
run ``route-6`` (commit e6c7bd3). It was stopped during the DRC deck once
two checks had failed::

  FAIL  grid         6 of 7 items passed, 55 s
          fail pins: 52328 supply pins are on no net of their kind (global_connect ties cells that were added late): FILLER_0_163/VDD, FILLER_0_163/VSS, FILLER_0_167/VDD, FILLER_0_167/VSS, FILLER_0_169/VDD and 52323 more
  ERROR ir           0 of 1 items passed, 388 s
          error run: the current of sram_clock_buffer_0, sram_clock_buffer_1, sram_clock_buffer_2 and 13 more cannot be counted, since their supply pins are on no supply net

The other 25 checks that had finished passed, ``electrical`` and ``slack``
among them, so the slew margin and the port buffers held.

Cause and fix
-------------

The lock that keeps the port nets unchanged walked every block pin, the
supply pins too, and marked VDD and VSS do-not-touch. From then on
``global_connect`` skipped both nets with a warning (ODB-0379), so the fill
cells and the SRAM clock buffers that the clock tree adds kept unconnected
supply pins. The lock now leaves power and ground nets out. On the rebuilt
layout (run ``route-7``)::

  PASS  grid         7 of 7 items passed, 77 s
  PASS  electrical   19 of 19 items passed, 117 s
  PASS  slack        39 of 39 items passed, 117 s
  PASS  routing      6 of 6 items passed, 157 s
  figures: wire_length_um=2.2218e+06 period_ns=9.433 setup_slack_ns=0.7817 hold_slack_ns=0.097173

The flow's own constraint check after placement did not see this, because it
runs before the clock tree and fill add their cells. The sign-off's ``grid``
check is the one that covers it.
