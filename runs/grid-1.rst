Metal5 straps over the rows
===========================

Run ``grid-1`` brought the power grid to the form that the plan asks for:
Metal5 straps across the standard-cell rows and TopMetal1 stripes up and
down, with the Metal1 rails under the rows. Three earlier forms had stopped
the grid generator with PDN-0179 (commit 1660bd0, ``route-1.rst``).

Cause
-----

The messages name every row rectangle, the channel and the four end blocks
alike, so the narrow row ends were not the cause::

  [WARNING PDN-0178] Remaining channel (10.0800, 661.2800) - (3119.5200, 914.9800) on Metal1 for nets: VDD, VSS
  [WARNING PDN-0178] Remaining channel (10.0800, 540.3200) - (3119.5200, 1024.6000) on Metal1 for nets: VSS
  [ERROR PDN-0179] Unable to repair all channels.

Each rail reaches TopMetal1 through a stack of vias at every stripe, and the
stack needs a landing on Metal5. With the default spacing the two straps of
a pitch stand four rows apart, and the rails change net from row to row. A
VSS strap on a VSS rail therefore has its VDD partner on a VSS rail as well,
where it covers the landing of that rail's stack and would short it. A strap
over a rail of its own net covers the landing too, and without a Metal1 to
Metal5 connection the generator can't place the stack there either. Metal5
runs the same way as the rails, so the generator can't mend a cut-off rail
with it.

Forms tried
-----------

=========================================================================  ==========  ====================
Metal5 straps (1.6 um, 30.24 um pitch)                                     generator   global route
=========================================================================  ==========  ====================
default spacing, Metal5 to TopMetal1 only                                  PDN-0179    -
default spacing, and Metal1 to Metal5                                      PDN-0179    -
each on a rail of its own net, Metal1 to Metal5 and Metal5 to TopMetal1    passes      53,052 tracks over,
                                                                                       14,472 edges short
same, one cut a via                                                        passes      not run, one via a
                                                                                       rail
along the middle of a row, Metal5 to TopMetal1 only                        passes      157 edges over
=========================================================================  ==========  ====================

With the straps on the rails, the generator joined each strap to its rail by
one via along the whole overlap, 3,109 um long, which is a wall across Metal2
to Metal4 every 15 um of the channel. Cut down to one cut, it left a quarter
of the rails with a single via along their whole length.

Fix
---

The straps lie along the middle of a row, where they cover no rail, and join
TopMetal1 alone (commit bef30e8). Every rail keeps its stacks (2,816 on VDD,
as before). The pitch is 16 rows (60.48 um), a strap every 8 rows with the
nets alternating, since the straps carry little current beside the TopMetal1
stripes and every strap costs Metal5 tracks in the channel. The grid check
finds both nets connected, the router's check finds no violation, and the
static drop at the typical corner is 4.0 mV on VDD (0.33%) with the later
narrower stacks (``route-4.rst``).

What is left
------------

The generator reports 46 places where a rail or a strap overlaps a TopMetal1
stripe too little for a via (PDN-0110). All of them lie on the stripe at
x = 3005 um, which overlaps the east end rows by 1.07 um only. The 32 on the
rails were there before, and the 14 on the straps are new. The straps also
cross the bands north and south of the banks, where there are no rows.

The kit's DRC deck, run with its Metal1 to TopMetal1 tables alone (48 rules,
without density and the extra rules), finds nothing in the GDS of commit
0c0eec8. No full DRC or LVS sign-off has been run on the new grid.
