bench-periods-1: reset placement at other clk_core periods
==========================================================

Commits 66a871a (the bench as released in 1.1) and c5af4f3 (the bench with
its reset pulses placed). Commands, in each checkout::

  make test-bench-8ns      # all twelve runs at 8.0 ns through the sign-off's bench check
  make bench-periods       # that bench at 6.0 to 12.0 ns in 0.25 ns steps and at 9.433 ns

(for the released bench, the configuration ``signoff/harq_combiner_bench8.toml``
and the 8.0 ns design file were put beside it by hand, since it has neither
target).

The fault
---------

The released bench, built as the sign-off builds it, with ``+test=resets
+period_ns=8.0``: the run printed "first cycle after a core reset, phase 2"
and stopped at the 4 ms watchdog with ``BENCH FAIL``. Through the sign-off::

  FAIL  bench        15 of 16 items passed, 36 s
          fail run/test=resets: BENCH FAIL, after: MODEL 12 sizes, ...

At 8.0 ns ``core_low`` and ``core_high`` are 4.0 ns, so the ``clk_core``
phases 1 ns clear of its edges are 1 to 3 ns and 5 to 7 ns. The phase-2 pulses
are 200 + 2 x 13 = 226 ns and 100 + 2 x 7 = 114 ns, both 2 ns past a whole
number of periods, so a clear start lands on an unclear end; the old
``wait_clear`` stepped in 0.5 ns for ever. A count over start times in 1 ps
steps across 200 ns, over which both clocks' edges repeat at 8.0 ns, found no
start for either length whose start and end are both clear of both clocks
(0 of 200,000), which confirmed the cause.

With the pulses placed, ``make test-bench-8ns`` on c5af4f3 passes::

  PASS  bench        16 of 16 items passed, 30 s
          pass run/test=resets: BENCH PASS
          pass clock/clk_core: period_ns is 8.0; the runs applied 8.0 ns

and so does CI, which runs it after ``make test``.

Across periods
--------------

``make bench-periods`` runs all twelve runs at 26 periods (312 runs):

=====================================  ======================  ======================
outcome                                released bench          placed pulses
=====================================  ======================  ======================
pass                                   287                     310
hung on a reset pulse (watchdog)       23                      0
failed for another reason              2                       2
pulses lengthened                      -                       573, in 23 runs
=====================================  ======================  ======================

The released bench hung in ``resets`` at 6.0, 6.25, 6.5, 6.75, 7.0, 7.25, 7.5,
8.0, 8.25, 8.5 and 9.0 ns, in ``crossing`` at 6.0, 6.5, 6.75, 7.0, 7.25,
8.25, 8.5 and 9.0 ns, and in ``packets`` at 6.0, 6.5, 8.25 and 9.0 ns. The
placed pulses pass every run at every period but two: the ``headers`` run
fails at 6.0 and 10.0 ns at its start, because its sweep of requests against
a discard finds no ring edge clear of ``clk_core`` by 0.1 ns ("no ring edge is
clear of clk_core by 0.1 ns"). That is not a reset pulse; it is listed in the
README and in ``tb/README.rst`` and left as it is (review G7).

Pulses were lengthened by 0.05 to 1.1 ns where needed; at 8.0 ns the two
phase-2 pulses became 226.1 and 114.1 ns. A pulse that can't be placed fails
the run at once with its name, seen at 3.0 and 4.0 ns::

  ERROR at 401.000 ns: release of both resets at the start: no pulse of 0.000 to 50.000 ns has
  both edges 1 ns clear of the clocks' edges at a clk_core period of 4.000 ns

At 9.433 ns
-----------

Every one of the twelve runs ends at the same simulated time and checks the
same numbers of beats, values and ring answers with the placed pulses as
with the released bench (the ``DONE`` and ``RESULT`` lines compared run by
run), and ``make test`` gives the same figures: bench 16 of 16, coverage
100% of lines and branches, mutants 29 of 30 and 19 of 20 with the same two
survivors, peak 848.1 and frame 836.2 M values/s. ``make test-revisions``
passes on ECO1 and A1 (the A1 bench patch names its three pulses).
