Size at first synthesis
=======================

Runs ``synth-32`` and ``synth-48`` synthesized the complete RTL of commit
55953d3 at the slow corner with the flow's synthesis script, first as
committed (NCHAN = 32) and then with NCHAN = 48 in a scratch copy.

=====  ======  =========  ===================
NCHAN  cells   registers  cell area (um²)
=====  ======  =========  ===================
32     23,796  4,407      399,500
48     24,356  4,583      411,800
=====  ======  =========  ===================

Each channel costs about 35 cells, so no NCHAN in the accepted range of 16 to
48 reaches the planned 30,000. NCHAN was set to 48, the nearest, and the
specification's planned size was corrected to about 24,400 cells. The tag
tables of the eight lanes (AD of every block size) are about 12,000 of the
generic gates before mapping, which is where the planned size and the design
differ most.

The slack figure is synthesis's own estimate with ideal clocks and fan-out
wires, before any repair, so it says little. Placement gives the real
figure (``place-1``).
