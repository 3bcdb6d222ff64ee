CI flow time
============

Run ``ci-1`` timed ``make ci-flow`` on a fresh clone of commit 0c0eec8, with
a build folder of its own and nothing built before, at 4 threads on the
15-core build machine. CI aims at 20 minutes for all its jobs.

===================  =======  ==============================================
step                 seconds  what runs
===================  =======  ==============================================
``place``            34.4     synthesis and the layout stages up to detailed
                              placement
``ci-constraints``   2.0      constraint, macro and supply checks of the
                              placed design in the three constraint sets
``check-floorplan``  29.6     floorplan, spare, scan and layer checks on the
                              placed DEF
``equiv``            21.6     reference netlist and equivalence check
``early``            30.4     early sign-off of the placed DEF
total                118.0
===================  =======  ==============================================

The same target run as one command took 111 s and exited 0. Every step
passed: the three constraint sets, the four own checks, the equivalence check
(``EQUIVALENT``) and the early sign-off (3 checks passed). The placed design
meets setup by +0.59 ns with ideal clocks at the slow corner.

The time was taken while a DRC run and other layout runs used the machine,
so a quiet machine will be faster. The rest of CI (lock, design,
bench, mutants and coverage) was not timed here.
