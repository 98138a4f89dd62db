B-stepping ECO on route-12 and its sign-off run
===============================================

eco-b-4 is ``make eco-gds THREADS=8`` on route-12 (the build folder of
signoff-13), with the stage script of 58cc3c7: three rounds at most, and
after each full reroute a jumper repair, a diode round and, while a net is
still over the ratio, a second diode round with a 20% ratio margin. It took
7,878 s in three rounds. Its sign-off run is signoff-b-3, ``make
signoff-run-b`` at eight threads, repeated with ``SIGNOFF_ARGS=--record`` at
six threads for runs/signoff.csv.

The rounds resized 686, 158 and 73 drivers and left 167, 37 and 17 nets for
buffers. The jumper repair again inserted nothing; the margin round found
10, 7 and 3 nets over the ratio and put in diodes on every net within 20% of
it:

::

  [INFO ANT-0002] Found 97 net violations.
  [INFO GRT-0015] Inserted 134 diodes.
  [INFO ANT-0002] Found 10 net violations.
  [INFO GRT-0015] Inserted 1274 diodes.
  ...
  [INFO ANT-0002] Found 5 net violations.

.. list-table::
   :header-rows: 1

   * - figure
     - eco-b-3 (on route-10), signoff-b-2
     - eco-b-4 (on route-12), signoff-b-3
   * - nets over 0.8 ns at ss, stage's own extraction (A before)
     - 14 (825)
     - 11 (481)
   * - pins over 0.8 ns at ss, sign-off
     - 49, worst 1.118 ns
     - 114, worst 1.233 ns (_72431_/Y into eco_slew_3378203)
   * - setup at ss, func, sign-off
     - -1.807 ns, 101 endpoints
     - -0.459 ns, 6 endpoints, TNS -0.95 ns (A: -0.299 ns)
   * - hold with 60 ps, sign-off
     - passes, +0.022 ns at ff
     - -0.009 ns at ff, one endpoint (scan_in[2] into a lane timer's SCD),
       in both modes
   * - antenna nets, sign-off
     - 16
     - 5 (worst net1211 on met2, ratio 632 against 400)
   * - clocks
     - port skew 0.571 ns, clock-pin slew 263 ps, failing
     - passes (fails only on its stale pending row)
   * - diodes added, cells added without them, resized, moved
     - 766, 549, 1,259, 546
     - 1,937, 359, 884, 437
   * - instances touched (sign-off's goal, at most 3%)
     - 2.67%
     - 2.15%

Twenty-six checks pass, among them equivalence with the A netlist, the
frozen items, routing, DRC, LVS, clocks, IR drop, the goals and the
hold-buffer share (project check, passes). The run fails on slack, the
transition limit and antenna, each under its pending row.

The stage's own count of slow nets (11 nets) and sign-off's (114 pins)
differ; the difference was not traced in this run, and each round's full
reroute, which no later round sees after the third, is one candidate. The
single hold miss is an input path from scan_in[2], +14 ps at ff in A with
40 ps of uncertainty; the stage reported +0.022 ns at ff on its own
constraints, and why sign-off's figure for that path is lower was not
looked into. Setup lost 0.16 ns in the rounds' reroutes, on the same merger
paths as A.
